#!/usr/bin/env python3
"""Base layout equality

The base is release 1.2's final layout rebuilt from the frozen sources. It equals release 1.2 when
its DEF has the checksum that the reference holds and every layer of its GDS has the reference's
digest (eco/gds_digest.py says why the digest is exact and why it does not depend on the time that
the GDS writer stores). The reference, eco/base_reference.txt, is written by eco/base_reference.py
from a build of release 1.2.1.

With --reference-gds the GDS is instead compared with another stream by a layer-by-layer XOR; release
1.3's mask check uses this to find the layers that its patch changed.
"""

import argparse
import hashlib
import sys
import time

import klayout.db as db

import gds_digest


def def_checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_reference(path):
    reference = {"layers": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] in ("def_md5", "dbu", "top") and len(fields) == 2:
                reference[fields[0]] = fields[1]
            elif fields[0] == "layer" and len(fields) == 6 and fields[1].count("/") == 1:
                layer, datatype = (int(value) for value in fields[1].split("/"))
                reference["layers"][(layer, datatype)] = (int(fields[2]), fields[3], int(fields[4]), fields[5])
            else:
                sys.exit(f"base_check: {path}:{number}: unparsed line: {line}")
    for name in ("def_md5", "dbu", "top"):
        if name not in reference:
            sys.exit(f"base_check: {path} gives no {name}")
    if not reference["layers"]:
        sys.exit(f"base_check: {path} gives no layer digest")
    return reference


def compare_digests(gds, reference, processes):
    # digest every layer of the built stream and compare each with the reference's
    dbu, top_name, digests = gds_digest.stream_digest(gds, processes)
    faults = []
    if f"{dbu:g}" != reference["dbu"]:
        faults.append(f"database unit {dbu:g} differs from the reference's {reference['dbu']}")
    if top_name != reference["top"]:
        faults.append(f"top cell {top_name} differs from the reference's {reference['top']}")
    for key in sorted(set(digests) | set(reference["layers"])):
        name = f"{key[0]}/{key[1]}"
        if key not in digests:
            faults.append(f"layer {name} is missing from the built stream")
            continue
        if key not in reference["layers"]:
            faults.append(f"layer {name} is not in the reference")
            continue
        built = digests[key]
        wanted = reference["layers"][key]
        parts = []
        if built[:2] != wanted[:2]:
            parts.append(f"{built[0]} polygons against the reference's {wanted[0]}, digest "
                         f"{built[1][:12]} against {wanted[1][:12]}")
        if built[2:] != wanted[2:]:
            parts.append(f"{built[2]} texts against the reference's {wanted[2]}, digest "
                         f"{built[3][:12]} against {wanted[3][:12]}")
        print(f"base_check: layer {name}: {built[0]} polygons, {built[2]} texts, "
              f"{'equal' if not parts else 'different'}", flush=True)
        if parts:
            faults.append(f"layer {name} differs: " + "; ".join(parts))
    return faults, len(digests)


def top_cell(layout, path):
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        sys.exit(f"base_check: {path} has {len(tops)} top cells")
    return layout.cell(tops[0])


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def xor_layers(built_path, reference_path, threads):
    # Compare every layer of the two streams hierarchically, one layer at a time.
    built = db.Layout()
    built.read(built_path)
    reference = db.Layout()
    reference.read(reference_path)
    if built.dbu != reference.dbu:
        return [f"database units differ: {built.dbu} and {reference.dbu}"]
    built_top = top_cell(built, built_path)
    reference_top = top_cell(reference, reference_path)
    built_layers = layer_keys(built)
    reference_layers = layer_keys(reference)
    store = db.DeepShapeStore()
    store.threads = threads
    faults = []
    for key in sorted(set(built_layers) | set(reference_layers)):
        start = time.time()
        if key not in built_layers or key not in reference_layers:
            side = "the built stream" if key not in built_layers else "the reference"
            faults.append(f"layer {key[0]}/{key[1]} is missing from {side}")
            continue
        left = db.Region(built_top.begin_shapes_rec(built_layers[key]), store)
        right = db.Region(reference_top.begin_shapes_rec(reference_layers[key]), store)
        difference = left ^ right
        count = difference.count()
        print(f"base_check: layer {key[0]}/{key[1]}: {count} differences ({time.time() - start:.1f} s)",
              flush=True)
        if count:
            faults.append(f"layer {key[0]}/{key[1]} differs in {count} polygons")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--reference", required=True, help="release 1.2's checksum and layer digests")
    parser.add_argument("--reference-gds", help="compare with this stream by XOR instead of the digests")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    faults = []

    # compare the DEF by checksum
    reference = read_reference(args.reference)
    checksum = def_checksum(args.def_path)
    print(f"base_check: {args.def_path} md5 {checksum}, reference {reference['def_md5']}", flush=True)
    if checksum != reference["def_md5"]:
        faults.append("the DEF checksum differs from the reference")

    # compare the GDS layer by layer
    if args.reference_gds:
        faults += xor_layers(args.gds, args.reference_gds, args.threads)
        what = "every GDS layer by XOR"
    else:
        layer_faults, layers = compare_digests(args.gds, reference, args.threads)
        faults += layer_faults
        what = f"the digest of each of the {layers} GDS layers"

    for fault in faults:
        print(f"base_check: FAIL: {fault}")
    if faults:
        print(f"base_check: the base differs from release 1.2 ({len(faults)} faults)")
        return 1
    print(f"base_check: the base equals release 1.2 (DEF checksum and {what})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
