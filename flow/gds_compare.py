"""Compare two GDS streams record by record, leaving out the date stamps.

The stream writer stamps the library and every structure with the time of writing (the BGNLIB and
BGNSTR records), so a layout rebuilt from the same database never matches its earlier stream byte for
byte. This reads both streams as records and compares every record in full, except the dates of those
two kinds. It exits 0 when nothing else differs and 1 at the first other difference, or when either file
is not a whole GDS stream.

    python3 flow/gds_compare.py A.gds B.gds
"""
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}


def records(path):
    """Yields (offset, record type, record bytes) of a GDS stream, up to and including ENDLIB."""
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: a record of {length} bytes at byte {offset} does not fit")
        kind = data[offset + 2]
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == ENDLIB:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def compare(path_a, path_b):
    dates = 0
    count = 0
    stream_b = records(path_b)
    for offset, kind, record_a in records(path_a):
        try:
            _, kind_b, record_b = next(stream_b)
        except StopIteration:
            return f"{path_b} ends at record {count}, where {path_a} goes on (byte {offset})"
        count += 1
        if record_a == record_b:
            continue
        if kind == kind_b and kind in DATED and len(record_a) == len(record_b):
            dates += 1
            continue
        return f"record {count} (byte {offset}, type 0x{kind:02x} against 0x{kind_b:02x}) differs"
    if next(stream_b, None) is not None:
        return f"{path_a} ends at record {count}, where {path_b} goes on"
    return f"same {count} records, {dates} of them differing only in their date stamps"


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    try:
        verdict = compare(argv[1], argv[2])
    except (OSError, ValueError) as error:
        print(f"gds compare: FAIL, {error}")
        return 1
    same = verdict.startswith("same ")
    print(f"gds compare: {'PASS' if same else 'FAIL'}, {verdict}")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
