#!/usr/bin/env python3
"""Compare two builds of the flow stage by stage: every database, DEF, netlist and GDS of both levels.

    scripts/compare_builds.py BUILD_A BUILD_B [--out TABLE]

BUILD_A and BUILD_B are build/ folders (each with channel/ and top/). Databases and DEF are compared
byte for byte, netlists byte for byte without their source attributes ((* src = ... *), which name the
checkout's own path). GDS files are compared byte for byte with the modification and access dates of
the library and of each structure (the BGNLIB and BGNSTR records, which the writer stamps with the time
of writing) set to zero; every other byte counts. The table lists each file with both checksums and SAME
or DIFF, in flow order, and names the first stage of each level where the builds part. The exit status
is 0 only when every file exists in both builds and all are the same.
"""

import argparse
import hashlib
import os
import re
import struct
import sys

CHANNEL_FILES = [
    "1_synth.v", "2_floorplan.odb", "3_pdn.odb", "4_1_taps.odb", "4_2_scan_swap.odb", "5_1_global_place.odb",
    "5_2_scan_stitch.odb", "5_3_resize.odb", "5_4_spares.odb", "5_5_detail_place.odb", "6_1_cts.odb",
    "6_2_cts_repair.odb", "6_3_cts_hold.odb", "7_1_global_route.odb", "7_2_global_route_hold.odb",
    "7_3_global_route_shift.odb", "8_1_detail_route.odb", "8_2_clock_trim.odb", "8_2_clock_trim_fast.odb", "8_3_eco_hold.odb", "8_4_fill.odb", "9_final.odb", "9_final.def",
    "9_final.v", "9_final.gds",
]
TOP_FILES = [
    "synth.v", "floorplan.odb", "pdn.odb", "global_place.odb", "scan.odb", "repair.odb", "spares.odb",
    "placed.odb", "cts.odb", "scan_order.odb", "cts_repair.odb", "cts_hold.odb", "clock_route.odb",
    "global_route.odb", "route_guides.odb", "leaf_balance.odb", "global_route_hold.odb", "global_route_shift.odb", "clock_guides.odb", "detail_route.odb", "eco_setup.odb",
    "eco_hold.odb", "eco_shift_ff.odb", "eco_shift_ss.odb", "eco_limits.odb", "fill.odb", "clock_trim.odb", "final.odb", "final.def", "final.v",
    "final.gds",
]

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(path):
    """MD5 of a GDS stream with the dates of BGNLIB and BGNSTR set to zero."""
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, record_type = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if record_type in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
        digest.update(record)
        records += 1
        offset += length
        if record_type == 0x04:  # ENDLIB: the rest is padding
            digest.update(data[offset:])
            break
    if not records:
        raise ValueError(f"{path}: no GDS records")
    return digest.hexdigest()


SOURCE_ATTRIBUTE = re.compile(rb"\(\* src = \"[^\"]*\" \*\)")


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".v"):
        with open(path, "rb") as handle:
            return hashlib.md5(SOURCE_ATTRIBUTE.sub(b"", handle.read())).hexdigest()
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--levels", default="channel,top", help="levels to compare (default: channel,top)")
    arguments = parser.parse_args()

    lines = [f"compare_builds: {os.path.abspath(arguments.build_a)} against {os.path.abspath(arguments.build_b)}",
             "GDS compared with the BGNLIB and BGNSTR dates set to zero, netlists without source attributes; "
             "every other file byte for byte"]
    failed = 0
    for level in arguments.levels.split(","):
        files = {"channel": CHANNEL_FILES, "top": TOP_FILES}[level]
        first = None
        for name in files:
            a = os.path.join(arguments.build_a, level, name)
            b = os.path.join(arguments.build_b, level, name)
            sums = []
            for path in (a, b):
                try:
                    sums.append(file_digest(path) if os.path.isfile(path) else "missing")
                except ValueError as error:
                    sums.append("unreadable")
                    lines.append(f"  {error}")
            same = sums[0] == sums[1] and "missing" not in sums and "unreadable" not in sums
            if not same:
                failed += 1
                first = first or name
            lines.append(f"{level:8s} {name:28s} {sums[0][:16]:16s} {sums[1][:16]:16s} {'SAME' if same else 'DIFF'}")
        lines.append(f"{level}: " + (f"the builds part at {first}" if first else "every file the same"))
    lines.append(f"compare_builds: {'FAIL' if failed else 'PASS'} ({failed} files differ or are missing)")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
