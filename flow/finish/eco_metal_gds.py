import klayout.db as db

# ECO LAYERS
# GDS layer numbers of the masks that a metal-only change may touch, and of the metals among them
# whose fill is made anew.
ECO_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3"}
FILL_METALS = [8, 10, 30]
FILL = 22


def routing_cell(cell, top):
    """Cells that the DEF stream and the fill steps place in the top cell. The SRAMs hold via cells
    named alike, which are the library's own and stay as they are."""
    named = cell.name.startswith("VIA_") or cell.name.endswith("_FILL_CELL") or cell.name.startswith("callanish_metal")
    return named and cell.cell_index() != top.cell_index() and all(
        parent == top.cell_index() for parent in cell.each_parent_cell())


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def eco_indexes(layout):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer in ECO_LAYERS]


def copy_cell(source, target, name):
    """A cell of the target holding the source cell's shapes on the ECO layers alone, if it has any."""
    indexes = [index for index in eco_indexes(source.layout()) if not source.shapes(index).is_empty()]
    if not indexes:
        return None
    cell = target.create_cell(name)
    for index in indexes:
        info = source.layout().get_info(index)
        cell.shapes(target.layer(info.layer, info.datatype)).insert(source.shapes(index))
    return cell


def copy_instance(instance, target_top, cell):
    array = instance.cell_inst.dup()
    array.cell_index = cell.cell_index()
    target_top.insert(array)


# BASE WITH NEW ROUTING
# Every shape of the top cell, of the via cells and of the fill cells on the ECO layers is removed
# from the filled base. The changed layout's top-level wiring on those layers takes its place, and
# its vias come back as cells that hold their ECO layers alone. Cells of the library keep every
# layer, and all other layers stay as in the base.
def merge(base_path, eco_path, output):
    base, base_top = read(base_path)
    cells = [cell for cell in base.each_cell() if routing_cell(cell, base_top)]
    for index in eco_indexes(base):
        base_top.shapes(index).clear()
        for cell in cells:
            cell.shapes(index).clear()
    emptied = {cell.cell_index() for cell in cells if cell.bbox().empty()}
    empty = [instance for instance in base_top.each_inst() if instance.cell_index in emptied]
    for instance in empty:
        instance.delete()
    for cell in cells:
        if cell.bbox().empty():
            cell.prune_cell()

    eco, eco_top = read(eco_path)
    for index in eco_indexes(eco):
        info = eco.get_info(index)
        base_top.shapes(base.layer(info.layer, info.datatype)).insert(eco_top.shapes(index))
    vias = {}
    count = 0
    for instance in eco_top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            continue
        if instance.cell_index not in vias:
            vias[instance.cell_index] = copy_cell(instance.cell, base, f"ECO_{instance.cell.name}")
        if vias[instance.cell_index]:
            copy_instance(instance, base_top, vias[instance.cell_index])
            count += 1
    base.write(output)
    print(f"{len(empty)} emptied instances removed, {count} vias of the changed layout placed on the ECO layers")


# NEW FILL
# The fill steps ran over the whole merged layout. Only their fill on the ECO metals is taken, so
# that the fill on every other layer stays that of the base.
def fill_cell(cell, fill_layers):
    layout = cell.layout()
    return all(cell.bbox_per_layer(index).empty() for index in layout.layer_indexes()
               if index not in fill_layers) and not cell.bbox().empty()


def fill(merged_path, filled_path, output):
    merged, merged_top = read(merged_path)
    filled, filled_top = read(filled_path)
    fill_layers = {filled.find_layer(layer, FILL) for layer in FILL_METALS} - {None}
    for index in fill_layers:
        info = filled.get_info(index)
        merged_top.shapes(merged.layer(info.layer, info.datatype)).insert(filled_top.shapes(index))
    cells = {}
    count = 0
    for instance in filled_top.each_inst():
        if instance.cell_index not in cells:
            cells[instance.cell_index] = None
            if fill_cell(instance.cell, fill_layers):
                cell = merged.create_cell(f"ECO_{instance.cell.name}")
                for index in fill_layers:
                    info = filled.get_info(index)
                    cell.shapes(merged.layer(info.layer, info.datatype)).insert(instance.cell.shapes(index))
                cells[instance.cell_index] = cell
        if cells[instance.cell_index]:
            copy_instance(instance, merged_top, cells[instance.cell_index])
            count += 1
    for layer in FILL_METALS:
        index = merged.find_layer(layer, FILL)
        region = db.Region() if index is None else db.Region(merged_top.begin_shapes_rec(index))
        print(f"{ECO_LAYERS[layer]} fill {region.area() * merged.dbu ** 2 / 1e6:.3f} mm2")
    print(f"{count} fill instances taken")
    merged.write(output)


# LOOSE FILL PATTERNS
# The kit's fill leaves its pattern cells for the upper metals unplaced where those are full from the
# base already. They are removed, so that the layout has one top cell again.
def single_top(input_path, output):
    layout = db.Layout()
    layout.read(input_path)
    tops = sorted(layout.top_cells(), key=lambda cell: cell.bbox().area())
    for cell in tops[:-1]:
        if not cell.name.endswith("_FILL_CELL"):
            raise RuntimeError(f"unplaced cell {cell.name} is no fill pattern")
        cell.prune_cell()
    layout.write(output)
    print(f"{len(tops) - 1} unplaced fill patterns removed")


if step == "merge":  # noqa: F821
    merge(base, eco, output)  # noqa: F821
elif step == "single_top":  # noqa: F821
    single_top(input, output)  # noqa: F821
elif step == "fill":  # noqa: F821
    fill(merged, filled, output)  # noqa: F821
else:
    raise RuntimeError(f"unknown step {step}")  # noqa: F821
