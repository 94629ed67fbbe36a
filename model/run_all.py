#!/usr/bin/env python3
# Reference model checks

import filecmp
import os
import subprocess
import sys
import tempfile

MODEL = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(MODEL)
VECTORS = os.path.join(REPO, "tests", "cases", "arith_vectors.hex")

sys.path.insert(0, MODEL)

import queue_model  # noqa: E402


def step(title, command):
    print("== %s" % title, flush=True)
    result = subprocess.run([sys.executable] + command, cwd=REPO)
    return result.returncode == 0


def main():
    failures = []

    # Run the hand-computed cases
    if not step("self-test", [os.path.join(MODEL, "pto_model.py"), "--self-test"]):
        failures.append("self-test")

    # Regenerate the vectors and compare with the committed file
    with tempfile.TemporaryDirectory() as scratch:
        fresh = os.path.join(scratch, "arith_vectors.hex")
        if not step("vectors", [os.path.join(MODEL, "gen_vectors.py"), "--output", fresh]):
            failures.append("vector generation")
        elif not os.path.exists(VECTORS):
            print("missing %s" % VECTORS)
            failures.append("vector file missing")
        elif not filecmp.cmp(fresh, VECTORS, shallow=False):
            print("%s differs from a fresh run of gen_vectors.py" % VECTORS)
            failures.append("vector file differs")
        else:
            print("%s matches a fresh run" % VECTORS)

    # Print the throughput table
    print("== throughput", flush=True)
    print(queue_model.table(queue_model.run()))

    if failures:
        print("FAIL: %s" % ", ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
