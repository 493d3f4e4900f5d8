# ----------------------------------------------------------------------------
# stage.py : content-keyed stage runner for the flows
# ----------------------------------------------------------------------------

import hashlib
import json
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


class StageError(Exception):
    pass


def digest_files(paths):
    """Hash of the content of every file under the given paths, by relative name."""
    hasher = hashlib.sha256()
    for base in sorted(str(path) for path in paths):
        base = pathlib.Path(base)
        if not base.exists():
            raise StageError(f"stage input {base} does not exist")
        files = sorted(p for p in base.rglob("*") if p.is_file()) if base.is_dir() else [base]
        for path in files:
            hasher.update(str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path).encode())
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    hasher.update(block)
    return hasher.hexdigest()


def run(name, command, inputs, outputs, stamp_dir, log, env=None):
    """Run command unless its stamp matches the content of its inputs and its outputs exist.

    The stamp holds the hash of the command line and of every input file, so a
    fresh checkout with changed dates but equal content reuses the results.
    """
    stamp_dir = pathlib.Path(stamp_dir)
    stamp_dir.mkdir(parents=True, exist_ok=True)
    stamp = stamp_dir / f"{name}.stamp"
    key = hashlib.sha256((json.dumps(command) + digest_files(inputs)).encode()).hexdigest()
    outputs = [pathlib.Path(path) for path in outputs]
    if stamp.exists() and stamp.read_text().strip() == key and all(path.exists() for path in outputs):
        print(f"[stage] {name}: up to date", flush=True)
        return False

    print(f"[stage] {name}: running, log {log}", flush=True)
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                env={**os.environ, **(env or {})})
    minutes = (time.monotonic() - start) / 60
    if result.returncode != 0:
        raise StageError(f"{name} failed with status {result.returncode} after {minutes:.1f} min; see {log}")
    missing = [str(path) for path in outputs if not path.exists()]
    if missing:
        raise StageError(f"{name} left no {', '.join(missing)}; see {log}")
    stamp.write_text(key + "\n")
    print(f"[stage] {name}: done in {minutes:.1f} min", flush=True)
    return True


if __name__ == "__main__":
    sys.exit("stage.py is imported by the flow drivers")
