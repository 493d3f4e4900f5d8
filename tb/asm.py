#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# asm.py : assembles RV32IM programs into readmemh images
# ----------------------------------------------------------------------------
"""Assemble a RISC-V source file and write a word-wide $readmemh image.

Usage: asm.py SOURCE.S OUTPUT.hex [--work DIR]

The program is linked at address 0. Each line of the image holds one 32-bit
little-endian word, starting at word 0.
"""

import argparse
import pathlib
import shutil
import subprocess
import sys

ASSEMBLER = "llvm-mc"
LINKER = "ld.lld-14"
OBJCOPY_CANDIDATES = ("llvm-objcopy-14", "llvm-objcopy")


def find_tool(names):
    for name in names:
        path = shutil.which(name)
        if path:
            return path
    sys.exit(f"asm.py: none of {', '.join(names)} found on PATH")


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit(f"asm.py: {command[0]} failed with status {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--work", type=pathlib.Path, default=None,
                        help="folder for the object and ELF files")
    args = parser.parse_args()

    if not args.source.is_file():
        sys.exit(f"asm.py: {args.source} not found")

    assembler = find_tool([ASSEMBLER])
    linker = find_tool([LINKER])
    objcopy = find_tool(OBJCOPY_CANDIDATES)

    work = args.work or args.output.parent
    work.mkdir(parents=True, exist_ok=True)
    stem = args.source.stem
    obj = work / f"{stem}.o"
    elf = work / f"{stem}.elf"
    binary = work / f"{stem}.bin"

    run([assembler, "-triple=riscv32", "-mattr=+m,-relax", "-filetype=obj",
         str(args.source), "-o", str(obj)])
    run([linker, "-Ttext=0", "--no-relax", "-e", "0", str(obj), "-o", str(elf)])
    run([objcopy, "-O", "binary", str(elf), str(binary)])

    data = binary.read_bytes()
    if not data:
        sys.exit(f"asm.py: {args.source} produced an empty image")
    data += bytes(-len(data) % 4)
    words = [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]
    args.output.write_text("".join(f"{word:08x}\n" for word in words))


if __name__ == "__main__":
    main()
