#!/usr/bin/env python3
"""Clear the dates of a GDS stream in place, so that one layout always gives the same bytes.

The flow's GDS merge stamps the library and every structure with the time of
the run. Each of those dates is set to zero, as the stream writer itself does
with its timestamps off, and nothing else is touched. A stream that cannot be
read record by record stops the script with exit status 1.

    gds_dates.py FILE.gds [FILE.gds ...]
"""

import argparse
import os
import struct
import sys

HEADER, BGNLIB, ENDLIB, BGNSTR = 0x00, 0x01, 0x04, 0x05
DATES = (BGNLIB, BGNSTR)
DATES_SIZE = 24


class GdsError(Exception):
    pass


def clear_dates(data):
    """The stream with its dates cleared, and the number of dated records."""
    out = bytearray(data)
    offset = 0
    dated = 0
    first = True
    while True:
        if offset + 4 > len(data):
            raise GdsError(f"stream ends at byte {offset} without ENDLIB")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise GdsError(f"record at byte {offset} has length {length}")
        if first and record != HEADER:
            raise GdsError("stream does not begin with HEADER")
        first = False
        if record in DATES:
            if length - 4 != DATES_SIZE:
                raise GdsError(f"dates at byte {offset} take {length - 4} bytes, not {DATES_SIZE}")
            out[offset + 4:offset + length] = bytes(DATES_SIZE)
            dated += 1
        offset += length
        if record == ENDLIB:
            break
    # Some writers pad the stream to a whole block with zeros.
    if any(data[offset:]):
        raise GdsError(f"bytes after ENDLIB at byte {offset}")
    return bytes(out), dated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("streams", nargs="+")
    args = parser.parse_args()
    for path in args.streams:
        try:
            with open(path, "rb") as handle:
                data = handle.read()
            cleared, dated = clear_dates(data)
        except (OSError, GdsError) as error:
            print(f"gds_dates: {path}: {error}")
            return 1
        if cleared != data:
            with open(path + ".new", "wb") as handle:
                handle.write(cleared)
            os.replace(path + ".new", path)
        print(f"gds_dates: {path}: {dated} dated records, {'cleared' if cleared != data else 'already clear'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
