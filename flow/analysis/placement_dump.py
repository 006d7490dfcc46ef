"""Cell positions before routing, a nextpnr --pre-route script writing to $PLACEMENT_DUMP."""

import os


def entries(mapping):
    # The bound maps hand out iterators that Python cannot loop over directly
    iterator = iter(mapping)
    while True:
        try:
            entry = next(iterator)
        except StopIteration:
            return
        yield entry.first, entry.second


path = os.environ.get("PLACEMENT_DUMP")
if not path:
    raise RuntimeError("placement_dump: PLACEMENT_DUMP is not set")

with open(path + ".part", "w") as handle:
    for name, cell in entries(ctx.cells):
        location = ctx.getBelLocation(cell.bel)
        handle.write(f"{name} {cell.type} {location.x} {location.y} {location.z}\n")
os.replace(path + ".part", path)
