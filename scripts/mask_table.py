#!/usr/bin/env python3
# Mask table of two layouts
import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYOUTS = {}


def fail(message):
    print(f"FAIL  mask table: {message}")
    return 1


# Layer names from the kit
# The layer properties name the drawn layers, and the LEF/DEF layer map of
# the technology file adds the few that only the DEF reader makes.
def read_layer_names(folder):
    names = {}
    technology = ElementTree.parse(os.path.join(folder, "asap7.lyt"))
    for entry in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", entry.text or ""):
            names[(int(layer), int(datatype))] = name
    properties = ElementTree.parse(os.path.join(folder, "asap7.lyp"))
    for entry in properties.iter("properties"):
        match = re.match(r"^(\d+)/(\d+)@", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise ValueError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"cannot read {path}: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops) or "none"
            raise ValueError(f"{path} has {len(tops)} top cells ({names}), so give --top")
        top = tops[0]
    if top.is_empty() or top.bbox().empty():
        raise ValueError(f"top cell {top.name} of {path} is empty")
    return layout, top


def layer_region(side, key):
    layout, top = LAYOUTS[side]
    region = db.Region()
    index = layout.find_layer(db.LayerInfo(*key))
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
        scale = layout.dbu / LAYOUTS["before"][0].dbu
        region = db.Region(iterator, db.ICplxTrans(scale, 0.0, False, 0, 0))
    region.merged_semantics = False
    return region


def layer_texts(side, key):
    layout, top = LAYOUTS[side]
    texts = set()
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return texts
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.add((text.string, round(text.x * layout.dbu, 6), round(text.y * layout.dbu, 6)))
        iterator.next()
    return texts


# Compare one layer
# Shapes are compared as raw polygons, not merged, so a wire that the
# router redraws counts once as removed and once as added, even where the
# new wire covers the old one.
def compare_layer(key):
    started = time.time()
    before = layer_region("before", key)
    after = layer_region("after", key)
    added = after.not_in(before).count()
    removed = before.not_in(after).count()
    texts_before = layer_texts("before", key)
    texts_after = layer_texts("after", key)
    return {
        "key": key,
        "before": before.count(),
        "after": after.count(),
        "added": added,
        "removed": removed,
        "texts": len(texts_before),
        "texts_added": len(texts_after - texts_before),
        "texts_removed": len(texts_before - texts_after),
        "seconds": time.time() - started,
    }


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).rjust(width) if isinstance(cell, int) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def label(key, names):
    name = names.get(key, "")
    return f"{key[0]}/{key[1]} {name}".strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the later release")
    parser.add_argument("--before-name", default="release 1.3.1")
    parser.add_argument("--after-name", default="release 1.4")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--kit-layers", help="folder of the kit's layer properties and technology file")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()
    started = time.time()

    # Read the layer names
    folder = args.kit_layers
    if not folder:
        if not os.environ.get("FLOW_HOME"):
            return fail("FLOW_HOME is not set, so the kit's layer names cannot be found")
        folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
    try:
        names = read_layer_names(folder)
    except (OSError, ElementTree.ParseError) as error:
        return fail(f"cannot read the layer names: {error}")
    if not names:
        return fail(f"no layer names in {folder}")
    print(f"read {len(names)} layer names from {folder}")

    # Read both layouts
    for side, path in (("before", args.before), ("after", args.after)):
        try:
            layout, top = read_layout(path, args.top)
        except ValueError as error:
            return fail(str(error))
        LAYOUTS[side] = (layout, top)
        print(f"read {path}: top cell {top.name}, {layout.cells()} cells, "
              f"{top.child_instances()} instances in the top, {time.time() - started:.1f} s")
    before_layout, before_top = LAYOUTS["before"]
    after_layout, after_top = LAYOUTS["after"]
    if before_top.name != after_top.name:
        print(f"note: the top cells differ, {before_top.name} and {after_top.name}")
    if before_layout.dbu != after_layout.dbu:
        print(f"note: database units differ, {before_layout.dbu} and {after_layout.dbu} um, "
              f"so {args.after} is scaled to {before_layout.dbu} um")

    # Compare every layer, flattened
    # Layers run in worker processes forked after the reads, so that each
    # worker shares both layouts without reading them again.
    keys = sorted(layer_keys(before_layout) | layer_keys(after_layout))
    print(f"comparing {len(keys)} layers on {args.jobs} processes")
    results = []
    try:
        with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
            for result in pool.imap_unordered(compare_layer, keys):
                results.append(result)
                print(f"  {label(result['key'], names):24s} {result['before']:9d} shapes, {result['added']} added, "
                      f"{result['removed']} removed, {result['seconds']:.1f} s", flush=True)
    except Exception as error:
        return fail(f"the comparison stopped after {len(results)} of {len(keys)} layers: {error!r}")
    results.sort(key=lambda result: result["key"])
    seconds = time.time() - started

    # Tabulate the layers with shapes
    header = ["layer", "datatype", "name", f"shapes in {args.before_name}", "added", "removed"]
    rows = [[result["key"][0], result["key"][1], names.get(result["key"], ""), result["before"],
             result["added"], result["removed"]]
            for result in results if result["before"] or result["after"]]
    changed = [result for result in results if result["added"] or result["removed"]]
    lines = [f".. Generated by scripts/mask_table.py from {args.before} and {args.after}", ""]
    lines += rst_table(header, rows)
    lines.append("")
    if changed:
        lines.append(f"Layers that differ between {args.before_name} and {args.after_name}: "
                     + ", ".join(label(result["key"], names) for result in changed) + ".")
    else:
        lines.append(f"No layer differs between {args.before_name} and {args.after_name}.")

    # Note texts and repeated shapes
    # A shape drawn twice at one place is found in the other layout as
    # long as it is there once, so the counts then do not add up.
    texts = [result for result in results if result["texts_added"] or result["texts_removed"]]
    if texts:
        lines.append("")
        lines.append("Texts that differ: " + ", ".join(
            f"{label(result['key'], names)} ({result['texts_added']} added, {result['texts_removed']} removed)"
            for result in texts) + ".")
    repeated = [result for result in results
                if result["before"] + result["added"] - result["removed"] != result["after"]]
    if repeated:
        lines.append("")
        lines.append("Layers with shapes drawn more than once at one place: " + ", ".join(
            f"{label(result['key'], names)} ({result['before']} and {result['after']} shapes)"
            for result in repeated) + ".")
    print()
    print("\n".join(lines))
    print()
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"table in {args.out}")

    total = sum(result["before"] for result in results)
    print(f"compared {total} shapes of {args.before_name} on {len(keys)} layers in {seconds:.1f} s")
    print(f"PASS  mask table: {len(changed)} of {len(keys)} layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
