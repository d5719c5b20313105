#!/usr/bin/env python3
"""Content stamp for make"""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP.hash [-s SETTING]... FILE...")
    stamp, words = sys.argv[1], sys.argv[2:]
    digest = hashlib.md5()

    # hash settings and file contents in order
    while words:
        word = words.pop(0)
        if word == "-s":
            digest.update(b"setting " + words.pop(0).encode() + b"\n")
            continue
        if not os.path.isfile(word):
            sys.exit(f"stamp.py: missing input {word}")
        with open(word, "rb") as handle:
            digest.update(b"file " + word.encode() + b"\n" + hashlib.md5(handle.read()).digest())

    # rewrite the stamp only when the sum moves, so that its date tells a change
    line = digest.hexdigest() + "\n"
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == line:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(line)
    print(f"{stamp}: inputs changed")


if __name__ == "__main__":
    main()
