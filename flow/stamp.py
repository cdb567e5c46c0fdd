#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def digest(paths, settings):
    total = hashlib.sha256()
    for path in sorted(set(paths)):
        total.update(path.encode())
        total.update(hashlib.sha256(pathlib.Path(path).read_bytes()).digest())
    for setting in settings:
        total.update(setting.encode())
    return total.hexdigest()


def main():
    # stamp.py check HASH_FILE OUTPUT INPUT... [-- SETTING...]: exit 0 when up to date, else keep
    # the digest of the inputs as they are now, for stamp.py commit HASH_FILE once the stage passed.
    action, hash_file = sys.argv[1:3]
    stamp = pathlib.Path(hash_file)
    pending = pathlib.Path(hash_file + ".pending")
    if action == "commit":
        pending.replace(stamp)
        return
    output = sys.argv[3]
    rest = sys.argv[4:]
    if "--" in rest:
        split = rest.index("--")
        inputs, settings = rest[:split], rest[split + 1:]
    else:
        inputs, settings = rest, []
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"stamp: missing input {missing[0]}")
    value = digest(inputs, settings)
    current = stamp.read_text().strip() if stamp.is_file() else ""
    if current == value and pathlib.Path(output).exists():
        return
    pending.write_text(value + "\n")
    sys.exit(1)


if __name__ == "__main__":
    main()
