#!/usr/bin/env python3
# ============================================================================
# stage.py : rerun a flow stage only when its inputs' content changes
# ============================================================================
"""Usage: stage.py STAMP INPUT... -- COMMAND...

The stamp holds the SHA-256 of every input file and of the command line. The
command runs when the stamp is missing or differs, and the stamp is written
only after the command succeeds, so a failed or interrupted stage runs again.
"""

import hashlib
import pathlib
import subprocess
import sys


def digest(inputs, command):
    total = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        total.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    total.update("\0".join(command).encode())
    return total.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit(__doc__)
    split = argv.index("--")
    stamp = pathlib.Path(argv[0])
    inputs = argv[1:split]
    command = argv[split + 1:]
    if not command:
        sys.exit("stage: no command")

    wanted = digest(inputs, command)
    if stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"stage: {stamp.parent.name}/{stamp.name} is up to date")
        return 0

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
