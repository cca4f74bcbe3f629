#!/usr/bin/env python3
"""Clear or check the modification and access dates of a GDS stream.

usage: gds_dates.py clear FILE     zero every BGNLIB and BGNSTR date in place
       gds_dates.py check FILE...  fail where any date is not zero

The layout writer stamps the time of writing into the library and every
structure, so two builds of one layout differ in those bytes alone. Zeroed
dates are what the writer gives with its time stamps turned off.
"""

import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED_RECORDS = (BGNLIB, BGNSTR)
DATE_BYTES = 24


class GdsError(Exception):
    pass


def dated_records(data):
    """Yield the offset of the date field of each dated record."""
    offset = 0
    size = len(data)
    while offset < size:
        if offset + 4 > size:
            raise GdsError(f"record header cut off at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > size:
            raise GdsError(f"record of length {length} at byte {offset} does not fit the file")
        if record in DATED_RECORDS:
            if length != 4 + DATE_BYTES:
                raise GdsError(f"dated record of length {length} at byte {offset}")
            yield offset + 4
        if record == ENDLIB:
            if data[offset + length:].strip(b"\0"):
                raise GdsError(f"data after the end of the library at byte {offset + length}")
            return
        offset += length
    raise GdsError("no end of library record")


def clear(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    count = 0
    for offset in dated_records(data):
        data[offset:offset + DATE_BYTES] = bytes(DATE_BYTES)
        count += 1
    if count == 0:
        raise GdsError("no library or structure record")
    with open(path, "r+b") as stream:
        stream.write(data)
    print(f"gds dates: cleared {count} dated records in {path}")


def check(path):
    with open(path, "rb") as stream:
        data = stream.read()
    count = 0
    dated = 0
    for offset in dated_records(data):
        count += 1
        if any(data[offset:offset + DATE_BYTES]):
            dated += 1
    if count == 0:
        raise GdsError("no library or structure record")
    if dated:
        print(f"gds dates: FAIL, {dated} of {count} records of {path} carry a date")
        return False
    print(f"gds dates: {count} records of {path}, none dated")
    return True


def main(argv):
    if len(argv) < 3 or argv[1] not in ("clear", "check") or (argv[1] == "clear" and len(argv) != 3):
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 2
    try:
        if argv[1] == "clear":
            clear(argv[2])
            return 0
        results = [check(path) for path in argv[2:]]
        return 0 if all(results) else 1
    except (OSError, GdsError) as error:
        print(f"gds dates: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
