#!/usr/bin/env python3
"""Layout digest of a GDS file"""
import argparse
import hashlib
import sys
import time

import klayout.db as db


class DigestError(Exception):
    pass


def properties_text(item):
    if not item.has_prop_id():
        return ""
    return " properties " + repr(sorted((repr(key), repr(value)) for key, value in item.properties().items()))


def shape_text(shape):
    if shape.is_box():
        text = "box " + shape.box.to_s()
    elif shape.is_polygon() or shape.is_simple_polygon():
        text = "polygon " + shape.polygon.to_s()
    elif shape.is_path():
        text = "path " + shape.path.to_s()
    elif shape.is_text():
        text = "text " + shape.text.to_s()
    elif shape.is_edge():
        text = "edge " + shape.edge.to_s()
    else:
        raise DigestError(f"shape of an unknown kind: {shape.to_s()}")
    return text + properties_text(shape)


def instance_text(layout, instance):
    array = instance.cell_inst
    child = layout.cell(array.cell_index).name
    text = f"{child} {array.cplx_trans.to_s() if array.is_complex() else array.trans.to_s()}"
    if array.is_regular_array():
        text += f" array {array.a.to_s()} {array.b.to_s()} {array.na} {array.nb}"
    return text + properties_text(instance)


def cell_digest(layout, cell, layers):
    digest = hashlib.sha256()
    shapes = 0
    # Sort each layer's shapes and the instances, since their order in the file is free
    for info, index in layers:
        texts = sorted(shape_text(shape) for shape in cell.shapes(index).each())
        if not texts:
            continue
        shapes += len(texts)
        digest.update(f"layer {info}\n".encode())
        digest.update("\n".join(texts).encode())
        digest.update(b"\n")
    instances = sorted(instance_text(layout, instance) for instance in cell.each_inst())
    digest.update(b"instances\n")
    digest.update("\n".join(instances).encode())
    return digest.hexdigest(), shapes, len(instances)


def layout_digest(path, verbose=False):
    """Return (digest, cells, shapes) of a GDS file, or raise DigestError."""
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise DigestError(f"{path}: unreadable: {error}") from None
    if layout.cells() == 0:
        raise DigestError(f"{path}: holds no cell")

    # Order the layers by number and datatype, and the cells by name
    layers = sorted(((info.layer, info.datatype, info.name), index)
                    for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes()))
    layers = [(f"{number}/{datatype} {name}".strip(), index) for (number, datatype, name), index in layers]
    names = [cell.name for cell in layout.each_cell()]
    if len(set(names)) != len(names):
        raise DigestError(f"{path}: cell names repeat")

    total = hashlib.sha256()
    total.update(f"dbu {layout.dbu:.9g}\n".encode())
    shapes = 0
    for name in sorted(names):
        digest, count, instances = cell_digest(layout, layout.cell(name), layers)
        shapes += count
        if verbose:
            print(f"  {name}: {count} shapes, {instances} instances, {digest[:16]}")
        total.update(f"cell {name} {digest}\n".encode())
    return total.hexdigest(), len(names), shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--cells", action="store_true", help="print each cell's digest too")
    args = parser.parse_args()

    failed = False
    for path in args.gds:
        start = time.time()
        try:
            digest, cells, shapes = layout_digest(path, args.cells)
        except DigestError as error:
            print(f"layout_digest: FAIL {error}")
            failed = True
            continue
        print(f"{digest}  {path}  ({cells} cells, {shapes} shapes, {time.time() - start:.0f} s)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
