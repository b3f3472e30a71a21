#!/usr/bin/python3
# Content-hash stage runner
#
# Runs a command unless the stamp beside its product records the same hash of
# the command line and of every input file's content.
import hashlib
import os
import subprocess
import sys


def digest(command, inputs):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        hasher.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    args = sys.argv[1:]
    if "--" not in args or len(args) < 3:
        sys.exit("usage: stamp.py PRODUCT[,PRODUCT...] INPUT... -- COMMAND...")
    split = args.index("--")
    products = args[0].split(",")
    inputs, command = args[1:split], args[split + 1:]
    stamp = products[0] + ".sha256"
    key = digest(command, inputs)

    # skip the stage when every product exists and the inputs are unchanged
    if all(os.path.exists(p) for p in products) and os.path.exists(stamp):
        if open(stamp).read().strip() == key:
            print(f"stamp: {products[0]} is up to date")
            return 0

    # fail at once when the same inputs already failed, to avoid a long rerun
    failure = products[0] + ".failed"
    if os.path.exists(failure) and open(failure).read().strip() == key:
        print(f"stamp: {products[0]} failed before with the same inputs; see its log")
        return 1

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        with open(failure, "w") as handle:
            handle.write(key + "\n")
        return result.returncode
    if os.path.exists(failure):
        os.remove(failure)
    missing = [p for p in products if not os.path.exists(p)]
    if missing:
        print(f"stamp: command did not write {' '.join(missing)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
