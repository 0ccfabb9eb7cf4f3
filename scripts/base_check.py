"""Holds a build's files to the digests of a released build.

Release 1.3 keeps release 1.2's partition. This check compares the
partition's synthesized netlist, database, netlist, GDS and views with the
digests of release run R4's files, which runs/partition_1_2.txt holds. A GDS
is digested with the dates of its library and structure records cleared,
since the writer stamps the time there.

Usage: python3 scripts/base_check.py check DIGESTS
       python3 scripts/base_check.py write DIGESTS RUN FILE...   (writes the digests of run RUN's files)
"""
import hashlib
import sys

DATED_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    index = 0
    while index < len(data):
        length = int.from_bytes(data[index:index + 2], "big")
        if length < 4 or index + length > len(data):
            raise SystemExit(f"base_check: {path} is not a GDS stream (record at byte {index})")
        record = data[index:index + length]
        if record[2] in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        index += length
        if record[2] == 0x04:  # ENDLIB
            break
    else:
        raise SystemExit(f"base_check: {path} has no ENDLIB record")
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("check", "write"):
        raise SystemExit(__doc__)
    command, digests_path = sys.argv[1:3]
    if command == "write":
        if len(sys.argv) < 5:
            raise SystemExit(__doc__)
        with open(digests_path, "w") as out:
            out.write(f"# Written by scripts/base_check.py from release run {sys.argv[3]}'s build\n")
            for path in sys.argv[4:]:
                out.write(f"{file_digest(path)}  {path}\n")
        return 0
    failures = 0
    items = 0
    with open(digests_path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            expected, path = line.split()
            items += 1
            try:
                found = file_digest(path)
            except OSError as error:
                print(f"FAIL {path}: {error}")
                failures += 1
                continue
            if found == expected:
                print(f"PASS {path}: equal to the recorded digest")
            else:
                print(f"FAIL {path}: differs from the recorded digest")
                failures += 1
    if items == 0:
        print(f"FAIL {digests_path}: no digest to check")
        failures += 1
    print(f"CHECK {'PASS' if failures == 0 else 'FAIL'}: {items - failures} of {items} files equal to their recorded digests")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
