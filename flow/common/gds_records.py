# GDSII record tools

import argparse
import hashlib
import os
import struct
import sys

RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
    0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
    0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE",
    0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW",
    0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
    0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS",
    0x21: "PATHTYPE", 0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS",
    0x2A: "NODETYPE", 0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX",
    0x2E: "BOXTYPE", 0x2F: "PLEX", 0x30: "BGNEXTN", 0x31: "ENDEXTN",
}
HEADER, BGNLIB, ENDLIB, BGNSTR, STRNAME = 0x00, 0x01, 0x04, 0x05, 0x06

# BGNLIB and BGNSTR hold twelve 2-byte integers: the modification date and
# time, then the access date and time.
DATE_BYTES = 24


class GdsError(Exception):
    pass


def records(data, path):
    """Yield offset, record type and record length of every record up to
    ENDLIB, and fail on anything that is not a whole GDSII stream."""
    offset = 0
    count = 0
    while True:
        if offset + 4 > len(data):
            raise GdsError(f"{path}: stream ends at byte {offset} without ENDLIB")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise GdsError(f"{path}: bad record length {length} at byte {offset}")
        if count == 0 and kind != HEADER:
            raise GdsError(f"{path}: first record is not HEADER")
        if count == 1 and kind != BGNLIB:
            raise GdsError(f"{path}: second record is not BGNLIB")
        if kind in (BGNLIB, BGNSTR) and length != 4 + DATE_BYTES:
            raise GdsError(f"{path}: {RECORD_NAMES[kind]} of {length} bytes at byte {offset}")
        yield offset, kind, length
        count += 1
        offset += length
        if kind == ENDLIB:
            break
    # Some writers pad the stream to a whole block with zero bytes
    if any(data[offset:]):
        raise GdsError(f"{path}: data after ENDLIB at byte {offset}")


def read(path):
    try:
        with open(path, "rb") as handle:
            return handle.read()
    except OSError as error:
        raise GdsError(str(error))


def undate(path):
    data = bytearray(read(path))
    dated = {BGNLIB: 0, BGNSTR: 0}
    total = {BGNLIB: 0, BGNSTR: 0}
    for offset, kind, _length in records(data, path):
        if kind not in dated:
            continue
        total[kind] += 1
        dates = slice(offset + 4, offset + 4 + DATE_BYTES)
        if any(data[dates]):
            data[dates] = bytes(DATE_BYTES)
            dated[kind] += 1
    name = os.path.basename(path)
    print(f"gds-records: {name}: {dated[BGNLIB]} of {total[BGNLIB]} library and "
          f"{dated[BGNSTR]} of {total[BGNSTR]} cell dates zeroed")
    if dated[BGNLIB] or dated[BGNSTR]:
        # Replace the file whole, so that a stopped run leaves no half-written stream
        scratch = path + ".undate"
        with open(scratch, "wb") as handle:
            handle.write(data)
        os.replace(scratch, path)


def first_difference(reference, repeat, reference_path, repeat_path):
    """Name the first record of the reference in which the two streams
    differ, with the cell that holds it."""
    cell = None
    walk = zip(records(reference, reference_path), records(repeat, repeat_path))
    for (offset, kind, length), other in walk:
        if kind == BGNSTR and offset + length + 4 <= len(reference):
            name_length, name_kind = struct.unpack_from(">HB", reference, offset + length)
            if name_kind == STRNAME:
                start = offset + length + 4
                cell = reference[start:start + name_length - 4].rstrip(b"\0").decode("ascii", "replace")
        if other != (offset, kind, length) or reference[offset:offset + length] != repeat[offset:offset + length]:
            where = "the library" if kind in (HEADER, BGNLIB) or cell is None else f"cell {cell}"
            return f"{RECORD_NAMES.get(kind, f'record type 0x{kind:02x}')} at byte {offset}, in {where}"
    return "the bytes after the last record"


def compare(reference_path, repeat_path):
    reference = read(reference_path)
    repeat = read(repeat_path)
    for _record in records(reference, reference_path):
        pass
    sums = []
    for path, data in ((reference_path, reference), (repeat_path, repeat)):
        sums.append(hashlib.sha256(data).hexdigest())
        print(f"gds-repeat: {sums[-1]}  {path}")
    if sums[0] == sums[1]:
        print("PASS gds-repeat: the two writes are byte for byte the same")
        return True
    place = first_difference(reference, repeat, reference_path, repeat_path)
    print(f"FAIL gds-repeat: the two writes differ, first in {place}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Zero the dates of a GDSII stream or compare two streams")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("undate", help="zero the dates of BGNLIB and BGNSTR in place")
    command.add_argument("gds")
    command = commands.add_parser("compare", help="compare two streams by sha256")
    command.add_argument("reference")
    command.add_argument("repeat")
    args = parser.parse_args()
    try:
        if args.command == "undate":
            undate(args.gds)
            return 0
        return 0 if compare(args.reference, args.repeat) else 1
    except GdsError as error:
        print(f"FAIL gds-records: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
