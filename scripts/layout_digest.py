# ----------------------------------------------------------------------------
# layout_digest.py   checksums of routed DEF and GDS files
# ----------------------------------------------------------------------------

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def gds_digest(data, name):
    # The writer stamps BGNLIB and every BGNSTR with the time of writing, so
    # the dates are zeroed before the second digest.
    digest = hashlib.md5()
    offset = 0
    ended = False
    while offset < len(data):
        if ended:
            if data[offset:].strip(b"\0"):
                sys.exit(f"layout_digest.py: {name}: data after ENDLIB at byte {offset}")
            break
        if offset + 4 > len(data):
            sys.exit(f"layout_digest.py: {name}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or length % 2 or offset + length > len(data):
            sys.exit(f"layout_digest.py: {name}: bad record of {length} bytes at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"layout_digest.py: {name}: date record of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
        digest.update(record)
        ended = kind == ENDLIB
        offset += length
    if not ended:
        sys.exit(f"layout_digest.py: {name}: no ENDLIB record")
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: layout_digest.py FILE...")
    print(f"{'file':<40}  {'md5 of the bytes':<32}  md5 with GDS dates zeroed")
    for name in sys.argv[1:]:
        try:
            with open(name, "rb") as handle:
                data = handle.read()
        except OSError as error:
            sys.exit(f"layout_digest.py: {error}")
        if not data:
            sys.exit(f"layout_digest.py: {name} is empty")
        plain = hashlib.md5(data).hexdigest()
        undated = "-"
        if name.endswith(".gds"):
            undated = gds_digest(data, name)
        print(f"{name:<40}  {plain:<32}  {undated}")


main()
