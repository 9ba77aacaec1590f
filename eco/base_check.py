#!/usr/bin/env python3
"""Base layout equality"""

import argparse
import hashlib
import sys
import time

import klayout.db as db


def def_checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_reference(path):
    reference = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"base_check: {path}:{number}: unparsed line: {line}")
            reference[fields[0]] = fields[1]
    if "def_md5" not in reference:
        sys.exit(f"base_check: {path} gives no def_md5")
    return reference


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
    parser.add_argument("--reference", required=True, help="file with the reference DEF checksum")
    parser.add_argument("--reference-gds", required=True)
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
    faults += xor_layers(args.gds, args.reference_gds, args.threads)

    for fault in faults:
        print(f"base_check: FAIL: {fault}")
    if faults:
        print(f"base_check: the base differs from release 1.2 ({len(faults)} faults)")
        return 1
    print("base_check: the base equals release 1.2 (DEF checksum and every GDS layer)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
