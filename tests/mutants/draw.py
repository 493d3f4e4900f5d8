#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# draw.py : draws planted-fault rows into the mutant table
# ----------------------------------------------------------------------------

import argparse
import io
import pathlib
import random
import re
import subprocess
import sys
import tokenize
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

COLUMNS = ("id", "file", "line", "occurrence", "operator", "mutant", "status", "note")
OPERATORS = ("relational", "arithmetic", "constant", "boolean", "negate", "delete", "edge")
STATUSES = ("live", "equivalent")

# Constraints and flow settings, of which the table must always hold one row
SETTINGS_GLOBS = ("constraints/*.sdc", "constraints/**/*.sdc", "flow/**/*.tcl", "flow/**/*.mk")

RELATIONAL = {"<": ">=", ">=": "<", ">": "<=", "<=": ">", "==": "!=", "!=": "==",
              "===": "!==", "!==": "==="}
ARITHMETIC = {"+": "-", "-": "+", "+=": "-=", "-=": "+=", "++": "--", "--": "++"}
BOOLEAN = {"&&": "||", "||": "&&", "and": "or", "or": "and", "&": "|", "|": "&"}


class DrawError(Exception):
    pass


# ============================================================================
# Table
# ============================================================================

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t").replace("\n", "\\n")


def unescape(text):
    return re.sub(r"\\(.)", lambda match: {"t": "\t", "n": "\n"}.get(match.group(1), match.group(1)), text)


def read_table(path):
    path = pathlib.Path(path)
    if not path.exists():
        return []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != list(COLUMNS):
        raise DrawError(f"{path}: first line must be the header {' '.join(COLUMNS)}")
    rows = []
    for number, text in enumerate(lines[1:], start=2):
        if not text.strip():
            continue
        fields = text.split("\t")
        if len(fields) != len(COLUMNS):
            raise DrawError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, (unescape(field) for field in fields)))
        if not row["occurrence"].isdigit():
            raise DrawError(f"{path}:{number}: occurrence '{row['occurrence']}' is not a count")
        row["occurrence"] = int(row["occurrence"])
        if row["operator"] not in OPERATORS:
            raise DrawError(f"{path}:{number}: unknown operator '{row['operator']}'")
        if row["status"] not in STATUSES:
            raise DrawError(f"{path}:{number}: unknown status '{row['status']}'")
        rows.append(row)
    identifiers = [row["id"] for row in rows]
    if len(set(identifiers)) != len(identifiers):
        raise DrawError(f"{path}: repeated row id")
    return rows


def append_rows(path, rows):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    new_file = not path.exists() or not path.read_text().strip()
    with path.open("a") as handle:
        if new_file:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(escape(str(row[column])) for column in COLUMNS) + "\n")


# ============================================================================
# Files and globs
# ============================================================================

def glob_regex(pattern):
    parts = []
    index = 0
    while index < len(pattern):
        if pattern.startswith("**/", index):
            parts.append("(?:.*/)?")
            index += 3
        elif pattern.startswith("**", index):
            parts.append(".*")
            index += 2
        elif pattern[index] == "*":
            parts.append("[^/]*")
            index += 1
        elif pattern[index] == "?":
            parts.append("[^/]")
            index += 1
        else:
            parts.append(re.escape(pattern[index]))
            index += 1
    return re.compile("".join(parts) + r"\Z")


def matches(path, patterns):
    return any(glob_regex(pattern).match(path) for pattern in patterns)


def tree_files(root, untracked=False):
    command = ["git", "-C", str(root), "ls-files", "-z"]
    names = set(subprocess.run(command, check=True, capture_output=True).stdout.decode().split("\0"))
    if untracked:
        command = ["git", "-C", str(root), "ls-files", "-z", "--others", "--exclude-standard"]
        names |= set(subprocess.run(command, check=True, capture_output=True).stdout.decode().split("\0"))
    return sorted(name for name in names if name and (pathlib.Path(root) / name).is_file())


def read_checks(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    checks = config.get("check", [])
    if not checks:
        raise DrawError(f"{path}: no [[check]] entries")
    for number, check in enumerate(checks, start=1):
        for key in ("files", "command", "timeout"):
            if key not in check:
                raise DrawError(f"{path}: check {number} has no '{key}'")
    return checks


def check_for(path, checks):
    for check in checks:
        if matches(path, check["files"]) and not matches(path, check.get("exclude", [])):
            return check
    return None


# ============================================================================
# Literals
# ============================================================================

def bumped_decimal(text):
    """Integer n to n+1, a decimal times 1.5 (zero to 1), in the same style."""
    plain = text.replace("_", "")
    if re.fullmatch(r"\d+", plain):
        return str(int(plain) + 1)
    value = float(plain)
    value = 1.0 if value == 0 else value * 1.5
    result = format(value, ".6g")
    if not re.search(r"[.e]", result):
        result += ".0"
    return result


def bumped_python_number(text):
    plain = text.replace("_", "").lower()
    if plain.endswith("j"):
        return None
    if re.fullmatch(r"0[box][0-9a-f]+", plain):
        base = {"b": 2, "o": 8, "x": 16}[plain[1]]
        value = int(plain, 0) + 1
        digits = {2: format(value, "b"), 8: format(value, "o"), 16: format(value, "x")}[base]
        return text[:2] + digits
    return bumped_decimal(text)


def bumped_verilog_number(text):
    based = re.fullmatch(r"(\d*)'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if based:
        width, signed, base, digits = based.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        value = int(digits.replace("_", ""), radix) + 1
        if width:
            value %= 1 << int(width)
        body = {2: format(value, "b"), 8: format(value, "o"), 10: str(value), 16: format(value, "x")}[radix]
        return f"{width}'{signed}{base}{body}"
    if re.fullmatch(r"'[01]", text):
        return "'1" if text == "'0" else "'0"
    if re.fullmatch(r"[\d_]+(\.\d+)?([eE][+-]?\d+)?", text):
        return bumped_decimal(text)
    return None


# ============================================================================
# Python sites
# ============================================================================

PY_NO_DELETE = {"def", "class", "if", "elif", "else", "for", "while", "try", "except", "finally",
                "with", "import", "from", "pass", "global", "nonlocal", "async", "match", "case",
                "lambda", "yield", "del"}


def python_sites(lines):
    text = "".join(lines)
    try:
        tokens = list(tokenize.generate_tokens(io.StringIO(text).readline))
    except (tokenize.TokenError, SyntaxError) as error:
        raise DrawError(f"cannot tokenize: {error}")
    sites = {}

    def add(row, operator, start, end, replacement):
        sites.setdefault(row, []).append((operator, start, end, replacement))

    # Logical lines, to find one-line statements
    logical = []
    current = []
    for token in tokens:
        if token.type in (tokenize.NL, tokenize.COMMENT, tokenize.INDENT, tokenize.DEDENT,
                          tokenize.ENCODING, tokenize.ENDMARKER):
            continue
        if token.type == tokenize.NEWLINE:
            if current:
                logical.append(current)
            current = []
            continue
        current.append(token)

    for statement in logical:
        first, last = statement[0], statement[-1]
        single = first.start[0] == last.end[0]
        for position, token in enumerate(statement):
            row, start = token.start
            if token.type == tokenize.OP and token.string in RELATIONAL and token.string not in ("===", "!=="):
                add(row, "relational", start, token.end[1], RELATIONAL[token.string])
            elif token.type == tokenize.OP and token.string in ("+", "-", "+=", "-="):
                add(row, "arithmetic", start, token.end[1], ARITHMETIC[token.string])
            elif token.type == tokenize.NUMBER:
                replacement = bumped_python_number(token.string)
                if replacement is not None:
                    add(row, "constant", start, token.end[1], replacement)
            elif token.type == tokenize.NAME and token.string in ("and", "or"):
                add(row, "boolean", start, token.end[1], BOOLEAN[token.string])
        if not single:
            continue
        row = first.start[0]
        if first.string in ("if", "elif", "while") and last.string == ":" and len(statement) > 2:
            begin = statement[1].start[1]
            end = last.start[1]
            condition = lines[row - 1][begin:end].rstrip()
            add(row, "negate", begin, begin + len(condition), f"not ({condition})")
        elif (first.type in (tokenize.NAME, tokenize.OP) and first.string not in PY_NO_DELETE
              and not (len(statement) > 1 and statement[1].string == ":" and "=" not in
                       [token.string for token in statement])
              and first.string != "@" and not (len(statement) == 1 and first.type == tokenize.STRING)
              and first.type != tokenize.STRING and last.string != ":"):
            indent = lines[row - 1][:len(lines[row - 1]) - len(lines[row - 1].lstrip())]
            add(row, "delete", None, None, indent + "pass")
    return sites


# ============================================================================
# Verilog sites
# ============================================================================

SV_OPERATORS = sorted("""<<<= >>>= <<< >>> === !== ==? !=? <-> |-> |=> ->> <<= >>= <= >= == != && ||
    ** -> :: +: -: ++ -- += -= *= /= %= &= |= ^= ~& ~| ~^ ^~ << >> '{ .* ## + - * / % < > = ! ~ & |
    ^ ? : ; , . ( ) [ ] { } # @ '""".split(), key=len, reverse=True)
SV_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//.*)
  | (?P<block_comment>/\*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|'[01xXzZ]\b|\d[\d_]*(?:\.\d+)?(?:[eE][+-]?\d+)?(?![\w']))
  | (?P<name>[A-Za-z_$][\w$]*|\\\S+)
  | (?P<directive>`\w+)
  | (?P<operator>""" + "|".join(re.escape(operator) for operator in SV_OPERATORS) + r""")
  | (?P<other>.)
""", re.VERBOSE)

SV_DECLARATIONS = {"input", "output", "inout", "logic", "wire", "reg", "bit", "byte", "int",
                   "integer", "typedef", "genvar", "module", "endmodule", "package", "endpackage",
                   "import", "function", "endfunction", "task", "endtask", "interface", "struct",
                   "enum", "string", "real", "shortint", "longint", "var", "signed", "unsigned"}
SV_NO_DELETE = SV_DECLARATIONS | {"localparam", "parameter", "begin", "end", "if", "else", "for",
                                  "while", "case", "casez", "casex", "endcase", "default", "always",
                                  "always_ff", "always_comb", "always_latch", "initial", "final",
                                  "generate", "endgenerate", "return", "forever", "repeat", "fork",
                                  "join", "assert", "property", "wait"}
SV_OPERANDS = {"name", "number"}


def verilog_tokens(lines):
    """Code tokens of every line, with comments and strings left out."""
    in_comment = False
    result = []
    for text in lines:
        tokens = []
        position = 0
        if text.lstrip().startswith("`"):
            result.append([])
            if in_comment and "*/" in text:
                in_comment = False
            continue
        while position < len(text):
            if in_comment:
                end = text.find("*/", position)
                if end < 0:
                    position = len(text)
                    break
                in_comment = False
                position = end + 2
                continue
            match = SV_TOKEN.match(text, position)
            kind = match.lastgroup
            if kind == "block_comment":
                in_comment = True
                position = match.end()
                continue
            if kind == "line_comment":
                break
            if kind not in ("space", "string"):
                tokens.append((kind, match.group(), match.start(), match.end()))
            position = match.end()
        result.append(tokens)
    return result


def matching_close(tokens, index):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position][1] == "(":
            depth += 1
        elif tokens[position][1] == ")":
            depth -= 1
            if depth == 0:
                return position
    return None


def verilog_label(tokens):
    """Index of the colon that ends a case-item label, or None."""
    depth = 0
    for index, (kind, text, _, _) in enumerate(tokens):
        if text in ("(", "[", "{", "'{"):
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
        elif text in ("?", "=", "<=") and depth == 0:
            return None
        elif text == ":" and depth == 0:
            return index if index > 0 else None
    return None


def verilog_sites(lines):
    sites = {}
    for row, tokens in enumerate(verilog_tokens(lines), start=1):
        if not tokens:
            continue
        found = []
        first = tokens[0][1]
        declaration = first in SV_DECLARATIONS or first == "parameter"
        depth = 0
        assigned = False
        value_start = 0
        if first == "localparam":
            value_start = next((start for _, text, start, _ in tokens if text == "="), 0)
        for index, (kind, text, start, end) in enumerate(tokens):
            if start < value_start:
                continue
            previous = tokens[index - 1] if index else None
            operand_before = previous is not None and (previous[0] in SV_OPERANDS or previous[1] in (")", "]", "}"))
            if text in ("(", "[", "{", "'{"):
                depth += 1
            elif text in (")", "]", "}"):
                depth -= 1
            if kind == "operator":
                if text == "<=":
                    if depth > 0 or assigned:
                        found.append(("relational", start, end, ">"))
                    else:
                        assigned = True
                elif text == "=":
                    assigned = True
                elif text in RELATIONAL:
                    found.append(("relational", start, end, RELATIONAL[text]))
                elif text in ARITHMETIC and not declaration:
                    if text in ("+", "-") and not operand_before:
                        continue
                    found.append(("arithmetic", start, end, ARITHMETIC[text]))
                elif text in ("&&", "||"):
                    found.append(("boolean", start, end, BOOLEAN[text]))
                elif text in ("&", "|") and operand_before:
                    found.append(("boolean", start, end, BOOLEAN[text]))
                elif text in ("!", "~") and index + 1 < len(tokens):
                    following = tokens[index + 1]
                    if following[0] == "name" and re.search(r"rst|reset", following[1], re.I):
                        found.append(("edge", start, end, ""))
            elif kind == "number" and not declaration:
                replacement = bumped_verilog_number(text)
                if replacement is not None and not (previous and previous[1] == "#"):
                    found.append(("constant", start, end, replacement))
            elif kind == "name" and text in ("posedge", "negedge"):
                found.append(("edge", start, end, "negedge" if text == "posedge" else "posedge"))
            elif kind == "name" and text in ("if", "while") and index + 1 < len(tokens) and tokens[index + 1][1] == "(":
                close = matching_close(tokens, index + 1)
                if close is not None:
                    begin = tokens[index + 1][2]
                    stop = tokens[close][3]
                    found.append(("negate", begin, stop, f"(!{lines[row - 1][begin:stop]})"))

        # Whole assignment statements only. A case item keeps its label, so
        # that the case statement still parses.
        label = verilog_label(tokens)
        statement = tokens[label + 1:] if label is not None else tokens
        names = [text for kind, text, _, _ in statement if kind == "name"]
        balanced = sum(1 if text == "(" else -1 if text == ")" else 0 for _, text, _, _ in statement) == 0
        assigns = any(text in ("=", "<=", "+=", "-=", "++", "--") for _, text, _, _ in statement)
        head = statement[0] if statement else None
        if (head and head[0] == "name" and head[1] not in SV_NO_DELETE and statement[-1][1] == ";"
                and balanced and assigns and not (set(names) & {"begin", "end", "if", "else"})):
            indent = lines[row - 1][:len(lines[row - 1]) - len(lines[row - 1].lstrip())]
            if label is not None:
                found.append(("delete", None, None, lines[row - 1][:tokens[label][3]] + " ;"))
            else:
                found.append(("delete", None, None, "" if head[1] == "assign" else indent + ";"))
        if found:
            sites[row] = found
    return sites


# ============================================================================
# Tcl and SDC sites
# ============================================================================

TCL_NUMBER = re.compile(r"-?(?:\d+\.\d*|\.\d+|\d+)(?:[eE][+-]?\d+)?")
TCL_OPERATORS = ("<=", ">=", "==", "!=", "&&", "||", "<", ">", "+", "-")
TCL_NO_DELETE = {"proc", "if", "elseif", "else", "foreach", "for", "while", "switch", "}",
                 "return", "break", "continue", "namespace"}
TCL_MESSAGES = {"puts", "error", "fail", "echo", "log"}


def tcl_sites_of_line(text):
    """Sites on one Tcl line, with expression and command contexts kept apart."""
    found = []
    stack = ["command"]
    word = ""
    position = 0
    command_word = None
    length = len(text)
    while position < length:
        character = text[position]
        context = stack[-1]
        if character == "\\":
            position += 2
            continue
        if context != "string" and character == "#" and not word.strip() and command_word is None:
            break
        if character == ";" and context == "command":
            break
        if character == '"':
            if context == "string" or context == "filter":
                stack.pop()
            else:
                stack.append("filter" if word_before(text, position) == "-filter" else "string")
            position += 1
            continue
        if context == "string":
            position += 1
            continue
        if character == "{":
            opener = word_before(text, position)
            expression = opener in ("expr", "if", "elseif", "while") or (
                context == "expression" and opener not in ("]",))
            stack.append("expression" if expression else "command")
            position += 1
            continue
        if character == "[":
            stack.append("command")
            position += 1
            continue
        if character in "}]":
            if len(stack) > 1:
                stack.pop()
            position += 1
            continue
        if context in ("expression", "filter"):
            if text.startswith(("<<", ">>"), position):
                position += 2
                continue
            operator = next((candidate for candidate in TCL_OPERATORS if text.startswith(candidate, position)), None)
            number = TCL_NUMBER.match(text, position) if character.isdigit() or character == "." else None
            if number and not is_word_character(text, position - 1):
                end = number.end()
                if not is_word_character(text, end):
                    found.append(("constant", position, end, bumped_decimal(number.group())))
                position = end
                continue
            if operator and operator not in ("+", "-") or operator and is_binary(text, position):
                end = position + len(operator)
                if operator in ("&&", "||"):
                    found.append(("boolean", position, end, BOOLEAN[operator]))
                elif operator in RELATIONAL:
                    found.append(("relational", position, end, RELATIONAL[operator]))
                elif operator in ("+", "-"):
                    found.append(("arithmetic", position, end, ARITHMETIC[operator]))
                position = end
                continue
            name = re.compile(r"\b(eq|ne)\b").match(text, position)
            if name and not is_word_character(text, position - 1):
                found.append(("relational", position, name.end(), "ne" if name.group(1) == "eq" else "eq"))
                position = name.end()
                continue
            if character.isalnum() or character in "_$:":
                while position < length and (text[position].isalnum() or text[position] in "_$:"):
                    position += 1
                continue
            position += 1
            continue

        # Command context, number words only
        if character.isspace():
            position += 1
            continue
        end = position
        while end < length and not text[end].isspace() and text[end] not in "{}[];\"":
            end += 1
        if end == position:
            end += 1
        token = text[position:end]
        if command_word is None and len(stack) == 1:
            command_word = token
        if TCL_NUMBER.fullmatch(token) and command_word not in TCL_MESSAGES:
            found.append(("constant", position, end, bumped_decimal(token)))
        word = token
        position = end
    return found


def word_before(text, position):
    before = text[:position].rstrip()
    match = re.search(r"(\S+)$", before)
    return match.group(1).lstrip("[{") if match else ""


def is_word_character(text, position):
    return 0 <= position < len(text) and (text[position].isalnum() or text[position] in "_$.")


def is_binary(text, position):
    """True for + or - between operands, not for an option or a signed number."""
    before = text[:position].rstrip()
    return bool(before) and (before[-1].isalnum() or before[-1] in "_)]}.")


def braces_balanced(text):
    depth = 0
    for character in re.sub(r"\\.", "", text):
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
            if depth < 0:
                return False
    return depth == 0


def tcl_sites(lines):
    sites = {}
    continued = False
    for row, text in enumerate(lines, start=1):
        body = text.rstrip("\n")
        stripped = body.strip()
        was_continued = continued
        continued = body.rstrip().endswith("\\")
        if not stripped or stripped.startswith("#"):
            continue
        found = tcl_sites_of_line(body)

        # Conditions braced on the same line
        for match in re.finditer(r"\b(if|elseif|while)\s+\{", body):
            begin = match.end() - 1
            depth = 0
            for position in range(begin, len(body)):
                if body[position] == "{":
                    depth += 1
                elif body[position] == "}":
                    depth -= 1
                    if depth == 0:
                        condition = body[begin + 1:position]
                        found.append(("negate", begin, position + 1, "{!(" + condition + ")}"))
                        break

        first = stripped.split()[0]
        if (not was_continued and not continued and braces_balanced(stripped)
                and first not in TCL_NO_DELETE and not first.startswith("}")):
            found.append(("delete", None, None, ""))
        if found:
            sites[row] = found
    return sites


# ============================================================================
# Makefile sites
# ============================================================================

MAKE_ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?[A-Za-z_][\w.]*\s*(?:=|:=|\?=|\+=|::=)")


def make_sites(lines):
    sites = {}
    continued = False
    in_define = False
    for row, text in enumerate(lines, start=1):
        body = text.rstrip("\n")
        stripped = body.strip()
        was_continued = continued
        continued = body.endswith("\\")
        if stripped.startswith("define "):
            in_define = True
        if in_define:
            if stripped == "endef":
                in_define = False
            continue
        if not stripped or stripped.startswith("#"):
            continue
        code = body.split("#", 1)[0]
        found = []
        value_start = code.find("=") + 1 if MAKE_ASSIGNMENT.match(code) else None
        if value_start:
            for match in re.finditer(r"(?<![\w.$/-])\d+(?:\.\d+)?(?![\w./])", code[value_start:]):
                start = value_start + match.start()
                found.append(("constant", start, start + len(match.group()), bumped_decimal(match.group())))
        if (MAKE_ASSIGNMENT.match(code) or stripped.startswith("include ")) and not was_continued and not continued:
            found.append(("delete", None, None, ""))
        if found:
            sites[row] = found
    return sites


# ============================================================================
# Lines and draws
# ============================================================================

def language(path):
    suffix = pathlib.PurePath(path).suffix
    if suffix == ".py":
        return python_sites
    if suffix in (".sv", ".v", ".svh", ".vh"):
        return verilog_sites
    if suffix in (".tcl", ".sdc"):
        return tcl_sites
    if suffix == ".mk" or pathlib.PurePath(path).name == "Makefile":
        return make_sites
    return None


def mutate(line, site):
    operator, start, end, replacement = site
    body = line.rstrip("\n")
    if start is None:
        return replacement
    return body[:start] + replacement + body[end:]


def file_lines(root, path):
    """Every line of a file with its occurrence index and its mutants."""
    finder = language(path)
    if finder is None:
        raise DrawError(f"{path}: no operator list for this kind of file")
    lines = (pathlib.Path(root) / path).read_text().splitlines(keepends=True)
    sites = finder(lines)
    seen = {}
    result = []
    for row, text in enumerate(lines, start=1):
        key = text.strip()
        occurrence = seen.get(key, 0)
        seen[key] = occurrence + 1
        mutants = []
        for site in sites.get(row, []):
            mutated = mutate(text, site)
            if mutated.strip() != key and (site[0], mutated) not in mutants:
                mutants.append((site[0], mutated))
        if mutants and key:
            result.append({"row": row, "line": text.rstrip("\n"), "occurrence": occurrence, "mutants": mutants})
    return result


def next_identifier(rows):
    numbers = [int(row["id"][1:]) for row in rows if re.fullmatch(r"M\d+", row["id"])]
    return max(numbers, default=0) + 1


def draw(root, table, checks, count, seed, untracked=False, only=()):
    rows = read_table(table)
    taken = {(row["file"], row["line"].strip(), row["occurrence"], row["operator"], row["mutant"].strip())
             for row in rows}
    files = [path for path in tree_files(root, untracked)
             if check_for(path, checks) and (not only or matches(path, only))]
    if not files:
        raise DrawError("no candidate file in the tree")

    candidates = []
    for path in files:
        for entry in file_lines(root, path):
            candidates.append((path, entry))

    rng = random.Random(seed)
    number = next_identifier(rows)
    settings_held = bool(only) or any(row["status"] == "live" and matches(row["file"], SETTINGS_GLOBS)
                                      for row in rows)
    drawn = []
    for _ in range(count):
        pool = []
        for path, entry in candidates:
            if not settings_held and not matches(path, SETTINGS_GLOBS):
                continue
            free = [mutant for mutant in entry["mutants"]
                    if (path, entry["line"].strip(), entry["occurrence"], mutant[0], mutant[1].strip()) not in taken]
            if free:
                pool.append((path, entry, free))
        if not pool:
            what = "constraints or flow settings line" if not settings_held else "line"
            raise DrawError(f"no {what} left to draw from")
        path, entry, free = rng.choice(pool)
        operators = sorted({operator for operator, _ in free}, key=OPERATORS.index)
        operator = rng.choice(operators)
        mutated = rng.choice([text for name, text in free if name == operator])
        row = {"id": f"M{number:03d}", "file": path, "line": entry["line"], "occurrence": entry["occurrence"],
               "operator": operator, "mutant": mutated, "status": "live", "note": ""}
        taken.add((path, entry["line"].strip(), entry["occurrence"], operator, mutated.strip()))
        drawn.append(row)
        number += 1
        settings_held = settings_held or matches(path, SETTINGS_GLOBS)
    return drawn


def main(argv=None):
    parser = argparse.ArgumentParser(description="Draw new rows into the mutant table.")
    parser.add_argument("-n", "--count", type=int, default=1, help="rows to draw")
    parser.add_argument("--seed", type=int, help="random seed, needed for a draw")
    parser.add_argument("--table", default=str(HERE / "table.tsv"))
    parser.add_argument("--checks", default=str(HERE / "checks.toml"))
    parser.add_argument("--root", default=str(ROOT))
    parser.add_argument("--files", nargs="*", default=(),
                        help="draw only from files matching these globs (lifts the settings-row rule)")
    parser.add_argument("--untracked", action="store_true", help="also draw from untracked files")
    parser.add_argument("--dry-run", action="store_true", help="print the rows without appending them")
    parser.add_argument("--list", metavar="FILE", help="print every mutant of one file and stop")
    arguments = parser.parse_args(argv)

    try:
        if arguments.list:
            for entry in file_lines(arguments.root, arguments.list):
                for operator, mutated in entry["mutants"]:
                    print(f"{entry['row']:5d}  {operator:<10s}  {entry['line'].strip()}\n"
                          f"{'':5s}  {'':<10s}  {mutated.strip() or '(deleted)'}")
            return 0
        if arguments.seed is None:
            raise DrawError("a draw needs --seed")
        checks = read_checks(arguments.checks)
        rows = draw(arguments.root, arguments.table, checks, arguments.count, arguments.seed,
                    arguments.untracked, arguments.files)
    except (DrawError, OSError, tomllib.TOMLDecodeError, subprocess.CalledProcessError) as error:
        print(f"draw: {error}", file=sys.stderr)
        return 1

    for row in rows:
        print(f"{row['id']}  {row['file']}  {row['operator']}\n  - {row['line'].strip()}\n"
              f"  + {row['mutant'].strip() or '(deleted)'}")
    if not arguments.dry_run:
        append_rows(arguments.table, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
