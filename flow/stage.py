#!/usr/bin/env python3
# ============================================================================
# stage.py : redo a flow stage when inputs or tools change
# ============================================================================
"""Usage: stage.py STAMP [--tool TOOL]... INPUT... -- COMMAND...

The stamp holds the SHA-256 of every input file, of the command line and of
the version of every tool named with --tool, followed by those versions. The
versions are read when the stage is called, so an upgraded tool redoes the
stage. The command runs when the stamp is missing or differs, and the stamp is
written only after the command succeeds, so a failed or interrupted stage runs
again. A tool that is missing or prints no version fails the stage.
"""

import hashlib
import pathlib
import subprocess
import sys

VERSION_OPTIONS = {
    "yosys": ["-V"],
    "nextpnr-ecp5": ["--version"],
    "ecppack": ["--version"],
    "verilator": ["--version"],
    "iverilog": ["-V"],
    "rumur": ["--version"],
}


def version_command(tool):
    name = pathlib.PurePath(tool).name
    if name in VERSION_OPTIONS:
        return [tool] + VERSION_OPTIONS[name]
    if name.startswith("python"):
        return [tool, "--version"]
    sys.exit(f"stage: no version command is known for tool {tool}")


# Only the first line is kept, because iverilog -V goes on to its copyright
# and nextpnr-ecp5 prints its version on stderr.
def tool_version(tool):
    command = version_command(tool)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"stage: cannot read the version of {tool}: {error}")
    lines = [line.strip() for line in (result.stdout + "\n" + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0 or not lines:
        sys.exit(f"stage: {' '.join(command)} gave no version (exit {result.returncode})")
    return lines[0]


def digest(inputs, command, versions):
    total = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        total.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    total.update("\0".join(command).encode())
    for line in versions:
        total.update(b"\0" + line.encode())
    return total.hexdigest()


def parse(arguments):
    tools = []
    inputs = []
    index = 0
    while index < len(arguments):
        if arguments[index] == "--tool":
            if index + 1 >= len(arguments):
                sys.exit("stage: --tool needs a tool name")
            tools.append(arguments[index + 1])
            index += 2
        else:
            inputs.append(arguments[index])
            index += 1
    return tools, inputs


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit(__doc__)
    split = argv.index("--")
    stamp = pathlib.Path(argv[0])
    tools, inputs = parse(argv[1:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stage: no command")

    versions = [f"{tool}: {tool_version(tool)}" for tool in sorted(set(tools))]
    wanted = "\n".join([digest(inputs, command, versions)] + versions)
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
