#!/usr/bin/env python3
# ============================================================================
# stamp.py  Run a flow stage when its inputs' content changes
# ============================================================================
import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True)
parser.add_argument("--stamp", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--outputs", nargs="*", default=[])
parser.add_argument("--settings", default="")
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()

digest = hashlib.sha256(arguments.settings.encode())
for path in arguments.inputs:
    if not os.path.isfile(path):
        sys.exit(f"{arguments.stage}: input {path} is missing")
    digest.update(path.encode())
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
fingerprint = digest.hexdigest()

current = all(os.path.isfile(path) for path in arguments.outputs)
if current and os.path.isfile(arguments.stamp):
    with open(arguments.stamp) as handle:
        if handle.read().strip() == fingerprint:
            print(f"{arguments.stage}: inputs unchanged, kept")
            sys.exit(0)

os.makedirs(os.path.dirname(arguments.stamp), exist_ok=True)
os.makedirs(os.path.dirname(arguments.log), exist_ok=True)
if os.path.exists(arguments.stamp):
    os.remove(arguments.stamp)

command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
print(f"{arguments.stage}: running, log in {arguments.log}", flush=True)
with open(arguments.log, "w") as log:
    status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
if status == 0:
    missing = [path for path in arguments.outputs if not os.path.isfile(path)]
    if missing:
        print(f"{arguments.stage}: finished without {missing[0]}")
        status = 1
if status != 0:
    with open(arguments.log, errors="replace") as log:
        tail = log.readlines()[-25:]
    sys.stdout.write("".join(tail))
    print(f"{arguments.stage}: failed ({status})")
    sys.exit(1)

with open(arguments.stamp, "w") as handle:
    handle.write(fingerprint + "\n")
print(f"{arguments.stage}: done")
