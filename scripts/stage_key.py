#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage_key.py: content key of a flow stage's inputs
# ---------------------------------------------------------------------------

import hashlib
import pathlib
import sys

USAGE = "usage: stage_key.py KEY_FILE [FILE ...] [-- NAME=VALUE ...]"


def main(argv):
    if len(argv) < 2:
        sys.exit(USAGE)
    key_path = pathlib.Path(argv[1])
    rest = argv[2:]
    files, settings = (rest[:rest.index("--")], rest[rest.index("--") + 1:]) if "--" in rest else (rest, [])

    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage_key.py: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")

    # The key file keeps its date unless the key changes, so make sees new
    # content and not a new date.
    key = digest.hexdigest() + "\n"
    if key_path.is_file() and key_path.read_text() == key:
        return
    key_path.parent.mkdir(parents=True, exist_ok=True)
    key_path.write_text(key)
    print(f"stage_key.py: {key_path} changed")


if __name__ == "__main__":
    main(sys.argv)
