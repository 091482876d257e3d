#!/usr/bin/env python3
"""Rewrite a stage's input hash only when the content of its inputs changes.

usage: stamp.py STAMP FILE... [-- NAME=VALUE...]
"""
import hashlib
import pathlib
import sys


def main(arguments):
    stamp = pathlib.Path(arguments[0])
    rest = arguments[1:]
    files, settings = (rest[: rest.index("--")], rest[rest.index("--") + 1 :]) if "--" in rest else (rest, [])
    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} is missing")
        digest.update(name.encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    for setting in settings:
        digest.update(b"\1" + setting.encode())
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv[1:])
