#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def expand(patterns):
    paths = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"stage: input {pattern} is missing")
        paths.extend(matches)
    return sorted(set(paths))


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage when its inputs or command changed.")
    parser.add_argument("name", help="stage name, such as eid_tile/floorplan")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--log", required=True)
    if "--" not in sys.argv:
        sys.exit("stage: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    inputs = expand(args.inputs)
    key = hashlib.sha256()
    key.update(json.dumps(command).encode())
    for path in inputs:
        key.update(f"{path}\0{file_digest(path)}\0".encode())
    key = key.hexdigest()

    stamp_path = os.path.join("build", ".stamps", args.name.replace("/", ".") + ".json")
    if os.path.exists(stamp_path):
        with open(stamp_path) as handle:
            stamp = json.load(handle)
        outputs_kept = all(
            os.path.exists(path) and file_digest(path) == stamp["outputs"].get(path)
            for path in args.outputs
        )
        if stamp["key"] == key and outputs_kept:
            print(f"{args.name}: up to date")
            return 0
        os.remove(stamp_path)

    # A failed run must not leave the previous outputs for the next stage.
    for path in args.outputs:
        if os.path.exists(path):
            os.remove(path)
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    print(f"{args.name}: running, log in {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            log.flush()
        code = process.wait()
    elapsed = time.time() - start
    if code != 0:
        with open(args.log, errors="replace") as log:
            tail = log.readlines()[-20:]
        sys.stdout.write("".join(tail))
        print(f"{args.name}: FAILED after {elapsed:.0f} s (exit {code})")
        return 1
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: FAILED, no {' '.join(missing)}")
        return 1

    os.makedirs(os.path.dirname(stamp_path), exist_ok=True)
    with open(stamp_path, "w") as handle:
        json.dump({"key": key, "seconds": round(elapsed),
                   "outputs": {path: file_digest(path) for path in args.outputs}}, handle, indent=1)
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
