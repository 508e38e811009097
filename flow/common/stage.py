#!/usr/bin/env python3
"""Flow stage runner"""

import hashlib
import os
import resource
import subprocess
import sys
import time


# Hash contents, not dates, because a fresh checkout gets new dates while build/ is kept.
def input_hash(command, inputs):
    digest = hashlib.sha256()
    root = os.getcwd()
    digest.update(" ".join(command).replace(root, ".").encode())
    for path in inputs:
        digest.update(b"\0" + os.path.relpath(path).encode() + b"\0")
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def main():
    arguments = sys.argv[1:]
    log_path = None
    if arguments[:1] == ["--log"]:
        log_path, arguments = arguments[1], arguments[2:]
    if "--" not in arguments or arguments.index("--") < 1:
        sys.exit("usage: stage.py [--log LOG] OUTPUT INPUT... -- COMMAND...")
    split = arguments.index("--")
    output, inputs = arguments[0], arguments[1:split]
    command = arguments[split + 1:]
    name = os.path.basename(output)
    log_path = log_path or os.path.splitext(output)[0] + ".log"
    stamp = output + ".hash"

    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{name}: missing inputs {' '.join(missing)}")

    current = input_hash(command, inputs)
    if os.path.isfile(output) and os.path.isfile(stamp):
        with open(stamp) as kept:
            if kept.read().strip() == current:
                print(f"{name}: inputs unchanged, kept")
                return

    # drop the stamp first, so that a failed run is never taken as done
    if os.path.exists(stamp):
        os.remove(stamp)
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    print(f"{name}: running, log in {log_path}", flush=True)

    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    if result.returncode != 0 or not os.path.isfile(output):
        with open(log_path) as log:
            print("".join(log.readlines()[-30:]), end="")
        sys.exit(f"{name}: failed after {elapsed:.0f} s (exit {result.returncode})")

    with open(stamp, "w") as kept:
        kept.write(current + "\n")
    print(f"{name}: done in {elapsed:.0f} s, peak memory {peak_mb:.0f} MB")


if __name__ == "__main__":
    main()
