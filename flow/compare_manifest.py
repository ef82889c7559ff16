"""Compares a rebuilt hand-off bundle with a manifest file by file.

Each file of the manifest must exist in the rebuilt bundle with the same SHA-256. A text file that differs
only in lines that name the run or the commit, or in the date line of a SPEF file, counts as equal in
content and is listed as such. Any other difference, a missing file or an unreadable manifest fails.
"""
import argparse
import csv
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--manifest", required=True, help="manifest.csv of the bundle to compare against")
parser.add_argument("--rebuilt", required=True, help="folder of the rebuilt bundle")
parser.add_argument("--original", help="folder of the original bundle, to show differing lines")
arguments = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def identity_lines_only(original, rebuilt, names):
    """True if the two text files differ only in lines naming the run or the commit, or in a SPEF's date."""
    try:
        with open(original) as file:
            first = file.read().splitlines()
        with open(rebuilt) as file:
            second = file.read().splitlines()
    except (OSError, UnicodeDecodeError):
        return False
    if len(first) != len(second):
        return False
    for a, b in zip(first, second):
        if a == b or (a.startswith("*DATE ") and b.startswith("*DATE ")):
            continue
        if not any(name in a or name in b for name in names):
            return False
    return True


try:
    with open(arguments.manifest, newline="") as file:
        rows = list(csv.reader(file))
except OSError as error:
    sys.exit(f"FAIL manifest unreadable: {error}")
if not rows or rows[0][:3] != ["file", "bytes", "sha256"]:
    sys.exit(f"FAIL {arguments.manifest} has no header 'file,bytes,sha256,...'")
rows = rows[1:]
if not rows:
    sys.exit(f"FAIL {arguments.manifest} lists no file")

failures = 0
equal = 0
for row in rows:
    if len(row) < 5:
        print(f"FAIL unparsed manifest row: {row}")
        failures += 1
        continue
    name, size, digest, run, commit = row[:5]
    path = os.path.join(arguments.rebuilt, name)
    if not os.path.isfile(path):
        print(f"FAIL {name}: missing from the rebuilt bundle")
        failures += 1
        continue
    if sha256(path) == digest:
        equal += 1
        print(f"equal {name}")
        continue
    original = os.path.join(arguments.original, name) if arguments.original else None
    names = [run, commit.split()[0][:7], os.path.basename(os.path.dirname(os.path.abspath(arguments.rebuilt)))]
    if original and os.path.isfile(original) and sha256(original) == digest \
            and identity_lines_only(original, path, [n for n in names if n]):
        equal += 1
        print(f"equal {name}: differs only in lines that name the run, the commit or the date")
        continue
    print(f"FAIL {name}: differs from the manifest ({os.path.getsize(path)} bytes against {size})")
    failures += 1

print(f"{equal} of {len(rows)} files equal")
if failures:
    sys.exit(f"FAIL {failures} files differ or are missing")
print("PASS rebuilt bundle equals the manifest")
