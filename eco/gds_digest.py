#!/usr/bin/env python3
"""Layer digests of a GDS stream that do not depend on how or when it was written

For each layer and datatype of the stream, every shape of the hierarchy is brought to the top cell
(flattened), the shapes are merged into their union, each polygon of the union is written in a
canonical text form, the texts are sorted and hashed with SHA-256. The text labels of the layer are
flattened, written as string and position, sorted and hashed apart.

Why the digest is exact:
- Coordinates are the stream's integers in database units; nothing is rounded or snapped, and no
  tolerance is applied.
- The union of the shapes is a function of the drawn geometry alone. Two streams that split the same
  geometry into different shapes, order them differently or place them in different cells give the
  same union. Where non-Manhattan edges cross, the boolean engine puts the crossing on the database
  grid, as the layer-by-layer XOR does, and it does so from the geometry alone.
- Each polygon of the union is written from its points, not from the engine's text form: the hull
  starts at its lowest point (x, then y) and runs clockwise, each hole starts at its lowest point and
  runs counterclockwise, the holes are sorted, and a rectangle is written as its corners. The list of
  polygons is sorted before hashing, so the order in which the engine gives them does not count.
- Nothing of the stream's headers goes in: not the dates that the writer stores in the library and
  cell headers, not the cell names, not the order of records.

Run alone, the script prints the digests of one stream, one line per layer.
"""

import argparse
import hashlib
import multiprocessing
import sys
import time

import klayout.db as db

_layout = None
_top = None


def _open(path):
    global _layout, _top
    _layout = db.Layout()
    _layout.read(path)
    tops = list(_layout.each_top_cell())
    if len(tops) != 1:
        raise SystemExit(f"gds_digest: {path} has {len(tops)} top cells")
    _top = _layout.cell(tops[0])


def _contour(points, clockwise):
    # rotate a closed contour to start at its lowest point and run in the given sense
    area2 = 0
    count = len(points)
    for index in range(count):
        x0, y0 = points[index]
        x1, y1 = points[(index + 1) % count]
        area2 += x0 * y1 - x1 * y0
    if (area2 < 0) != clockwise:
        points = points[::-1]
    start = min(range(count), key=lambda index: points[index])
    points = points[start:] + points[:start]
    return " ".join(f"{x},{y}" for x, y in points)


def polygon_text(polygon):
    """Canonical text of one polygon of a merged region"""
    if polygon.is_box():
        box = polygon.bbox()
        return f"box {box.left},{box.bottom} {box.right},{box.top}"
    hull = _contour([(point.x, point.y) for point in polygon.each_point_hull()], True)
    holes = sorted(_contour([(point.x, point.y) for point in polygon.each_point_hole(hole)], False)
                   for hole in range(polygon.holes()))
    return " | ".join(["polygon " + hull] + holes)


def layer_digest(key):
    """Digest of one layer of the open stream: (key, polygons, sha, texts, sha, seconds)"""
    start = time.time()
    index = _layout.find_layer(key[0], key[1])
    region = db.Region(_top.begin_shapes_rec(index))
    region.merged_semantics = True
    merged = region.merged(False, 0)
    polygons = sorted(polygon_text(polygon) for polygon in merged.each())
    polygon_sha = hashlib.sha256("\n".join(polygons).encode()).hexdigest()
    labels = []
    shapes = _top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        labels.append(f"{text.string!r} {text.x},{text.y}")
        shapes.next()
    labels.sort()
    label_sha = hashlib.sha256("\n".join(labels).encode()).hexdigest()
    return key, len(polygons), polygon_sha, len(labels), label_sha, time.time() - start


def stream_digest(path, processes):
    """Digests of every layer of a stream: database unit, top cell name and {key: (polygons, sha,
    texts, sha)}; the stream is read once and its layers are shared among forked processes"""
    _open(path)
    dbu = _layout.dbu
    top_name = _top.name
    keys = sorted((info.layer, info.datatype) for info in
                  (_layout.get_info(index) for index in _layout.layer_indexes()))
    # the largest layers first, so that the processes end together
    order = sorted(keys, key=lambda key: HEAVY.get(key, 0), reverse=True)
    digests = {}
    with multiprocessing.get_context("fork").Pool(processes) as pool:
        for key, polygons, polygon_sha, labels, label_sha, seconds in pool.imap_unordered(layer_digest, order):
            digests[key] = (polygons, polygon_sha, labels, label_sha)
            print(f"gds_digest: layer {key[0]}/{key[1]}: {polygons} polygons, {labels} texts ({seconds:.1f} s)",
                  file=sys.stderr, flush=True)
    return dbu, top_name, digests


# layers that take longest on this block, started first (order only; any layer not named is still done)
HEAVY = {(33, 43): 9, (67, 20): 8, (68, 20): 7, (33, 42): 7, (69, 20): 6, (66, 44): 6, (66, 20): 5,
         (67, 44): 5}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()
    dbu, top_name, digests = stream_digest(args.gds, args.processes)
    print(f"dbu {dbu:g}")
    print(f"top {top_name}")
    for key in sorted(digests):
        polygons, polygon_sha, labels, label_sha = digests[key]
        print(f"layer {key[0]}/{key[1]} {polygons} {polygon_sha} {labels} {label_sha}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
