"""Build the shape index of a block and print a digest of everything it holds.

Run under openroad -python: shape_index_digest.py ODB [ROOT]
ROOT is the checkout whose trefoil package builds the index (this one by default), so two
checkouts can be compared on the same block.
"""

import hashlib
import sys
import time
from pathlib import Path


def index_digest(index):
    state = hashlib.sha256()
    for name in sorted(index.layers):
        layer = index.layers[name]
        size = layer.size
        state.update(f"{name} {size}\n".encode())
        for array in (layer.box, layer.owner, layer.kind, layer.item, layer.alive):
            state.update(array[:size].tobytes())
    state.update(repr((index.owners.kinds, index.owners.names, sorted(index.owners.macros))).encode())
    state.update(repr(index.items).encode())
    for table in (index.net_shapes, index.instance_shapes):
        for owner in sorted(table):
            state.update(repr((owner, [(layer, ids.tolist()) for layer, ids in table[owner]])).encode())
    return state.hexdigest()[:16]


def main():
    odb_path = sys.argv[1]
    root = Path(sys.argv[2]) if len(sys.argv) > 2 else Path(__file__).resolve().parents[3]
    sys.path.insert(0, str(root.resolve()))

    import openroad

    from trefoil import shapes

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(odb_path)
    block = tech.getDB().getChip().getBlock()
    started = time.monotonic()
    index = shapes.ShapeIndex.build(block)
    seconds = time.monotonic() - started
    print(f"shape_index_digest: {index_digest(index)} from {root}, built in {seconds:.1f} s, "
          f"{sum(layer.size for layer in index.layers.values())} shapes")


if __name__ == "__main__":
    main()
