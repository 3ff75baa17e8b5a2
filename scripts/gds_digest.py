#!/usr/bin/env python3
"""Digest of a GDS without its dates"""

import hashlib
import struct
import sys

# Record types whose data is the creation and access dates, and the library's end
DATED = (0x0102, 0x0502)
END_LIBRARY = 0x0400


# Hash the stream with the dates of the library and of every structure zeroed
def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position < len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        if kind in DATED:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == END_LIBRARY:
            break
    else:
        raise ValueError(f"{path}: no end of library")
    return hashlib.sha256(data).hexdigest()


if __name__ == "__main__":
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}", flush=True)
