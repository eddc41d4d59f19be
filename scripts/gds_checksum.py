#!/usr/bin/env python3
# =============================================================================
# gds_checksum.py    GDS checksum without the dates of the run
# =============================================================================

import hashlib
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATED_RECORD_LENGTH = 28


def fail(path, message):
    print(f"gds_checksum: {path}: {message}", file=sys.stderr)
    sys.exit(1)


def checksum(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        fail(path, error.strerror)

    digest = hashlib.sha256()
    view = memoryview(data)
    position = 0
    libraries = 0
    structures = 0
    ended = False

    # Records
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2:
            fail(path, f"record of {length} bytes at byte {position}")
        if position == 0 and record != HEADER:
            fail(path, "no HEADER record at the start")
        if position + length > len(data):
            fail(path, f"record at byte {position} runs past the end of the file")
        if record in (BGNLIB, BGNSTR):
            if length != DATED_RECORD_LENGTH:
                fail(path, f"dated record of {length} bytes at byte {position}")
            digest.update(view[position:position + 4])
            digest.update(bytes(length - 4))
            if record == BGNLIB:
                libraries += 1
            else:
                structures += 1
        else:
            digest.update(view[position:position + length])
        position += length
        if record == ENDLIB:
            ended = True
            break

    # Padding after the library may only be zeros
    if not ended:
        fail(path, "no ENDLIB record")
    if any(data[position:]):
        fail(path, f"data after ENDLIB at byte {position}")
    if libraries != 1 or structures == 0:
        fail(path, f"{libraries} BGNLIB and {structures} BGNSTR records")
    digest.update(view[position:])
    return digest.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: gds_checksum.py GDS...", file=sys.stderr)
        sys.exit(2)
    for path in sys.argv[1:]:
        print(f"{checksum(path)}  {path}")
