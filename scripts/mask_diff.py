# Mask comparison of two layouts
#
# Run as: klayout -zz -r scripts/mask_diff.py -rd old=OLD.gds -rd new=NEW.gds -rd report=REPORT.txt
#         [-rd threads=4] [-rd tile=20] [-rd pdk=/opt/pdk]

import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree

import pya

# Layer purposes, and the masks that a metal-only change may touch
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
METAL_MASK = re.compile(r"^[MV][1-9]$")
METAL_PURPOSES = ("drawing", "pin", "label")

# The GDS merge reads the routed DEF with the platform's layout set-up, whose
# DEF reader puts placement blockages and regions on two layers that the kit
# does not define. Neither is a mask, and both must stay as they are.
MERGE_LAYERS = {(31, 0): ("PLACEMENT_BLK", "drawing"), (32, 0): ("REGIONS", "drawing")}

START = time.time()
report_lines = []


# Print and keep one line of the report
def say(line):
    text = "mask-diff: " + line
    print(text, flush=True)
    report_lines.append(text)


# Write the report file
def write_report():
    path = globals().get("report")
    if not path:
        return
    try:
        folder = os.path.dirname(path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(report_lines) + "\n")
    except OSError as error:
        print("mask-diff: FAIL, cannot write the report %s (%s)" % (path, error), flush=True)
        sys.exit(2)


# Stop with a status that never passes
def fail(message, status=2):
    say("FAIL, " + message)
    write_report()
    sys.exit(status)


# Take a setting given with -rd
def setting(name):
    value = globals().get(name)
    if value is None or value == "":
        fail("no %s given, run as klayout -zz -r scripts/mask_diff.py -rd old=A.gds -rd new=B.gds "
             "-rd report=OUT.txt" % name)
    return value


def layer_key(number):
    return "%d/%d" % number


# Read the kit's layer names
def kit_layer_names(pdk):
    layer_map = os.path.join(pdk, "asap7", "cdslib", "asap7_TechLib_10", "asap7_TechLib.layermap")
    layer_properties = os.path.join(pdk, "asap7", "klayout", "asap7.lyp")
    names = {}
    try:
        for line in open(layer_map):
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#"):
                names[(int(words[2]), int(words[3]))] = (words[0], words[1])
    except (OSError, ValueError) as error:
        fail("cannot read the kit's layer map %s (%s)" % (layer_map, error))
    from_map = len(names)

    # Add the layers that only the kit's layer properties name, such as the die area
    try:
        root = xml.etree.ElementTree.parse(layer_properties).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        fail("cannot read the kit's layer properties %s (%s)" % (layer_properties, error))
    for entry in root.iter("properties"):
        label = (entry.findtext("name") or "").strip()
        source = re.match(r"^(\d+)/(\d+)@", (entry.findtext("source") or "").strip())
        if not source or not label:
            continue
        number = (int(source.group(1)), int(source.group(2)))
        if number in names:
            continue
        words = re.sub(r"\s*-\s*\d+/\d+$", "", label).split()
        if len(words) > 1 and words[-1] in PURPOSES:
            names[number] = ("_".join(words[:-1]), words[-1])
        else:
            names[number] = ("_".join(words), "drawing")
    say("named %d layers from %s and %d more from %s"
        % (from_map, layer_map, len(names) - from_map, layer_properties))
    return names


# Name a layer for the report
def display_name(name):
    mask, purpose = name
    return mask if purpose == "drawing" else "%s.%s" % (mask, purpose)


# Tell a metal or via mask from a base layer
def is_metal(name):
    mask, purpose = name
    return METAL_MASK.match(mask) is not None and purpose in METAL_PURPOSES


# Read one layout and find its top cell
def read_layout(path, role):
    if not os.path.isfile(path):
        fail("the %s layout %s does not exist" % (role, path))
    started = time.time()
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail("cannot read the %s layout %s (%s)" % (role, path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("the %s layout %s has %d top cells (%s), not one"
             % (role, path, len(tops), " ".join(cell.name for cell in tops[:10])))
    say("read %s layout %s in %.1f s, top cell %s, %d cells, %d layers, database unit %g um"
        % (role, path, time.time() - started, tops[0].name, layout.cells(), len(layout.layer_indexes()), layout.dbu))
    return layout, tops[0]


# Map layer and datatype to the layout's layer index
def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


# Count the flat shapes and texts of each layer from the hierarchy
def flat_counts(layout, top):
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = placements[index]
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += count * instance.size()
    shapes = {}
    texts = {}
    for number, layer in layer_indexes(layout).items():
        shapes[number] = 0
        texts[number] = 0
        for index, count in placements.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if cell_shapes.is_empty():
                continue
            shapes[number] += count * cell_shapes.size()
            texts[number] += count * sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
    return shapes, texts


# List the flat texts of a layer as strings with positions
def flat_texts(top, layer):
    for text in pya.Texts(top.begin_shapes_rec(layer)).each():
        yield (text.string, text.x, text.y)


# Compare the flat texts of a layer on both sides. A sum of text hashes
# decides equality, so that the texts are kept only where the sums differ.
def text_difference(old_top, old_layer, new_top, new_layer):
    digests = []
    for top, layer in ((old_top, old_layer), (new_top, new_layer)):
        total = 0
        count = 0
        if layer is not None:
            for key in flat_texts(top, layer):
                total = (total + hash(key)) & 0xFFFFFFFFFFFFFFFF
                count += 1
        digests.append((total, count))
    if digests[0] == digests[1]:
        return 0

    # Count the differing texts only where the sums differ
    sides = []
    for top, layer in ((old_top, old_layer), (new_top, new_layer)):
        sides.append(collections.Counter(flat_texts(top, layer)) if layer is not None else collections.Counter())
    return sum(((sides[0] - sides[1]) + (sides[1] - sides[0])).values())


def main():
    # Take the settings
    old_path = setting("old")
    new_path = setting("new")
    setting("report")
    threads = int(globals().get("threads") or 4)
    tile = float(globals().get("tile") or 20)
    pdk = globals().get("pdk") or os.environ.get("PDK_ROOT") or "/opt/pdk"
    say("comparing %s (old) with %s (new), %d threads, tiles of %g um" % (old_path, new_path, threads, tile))

    # Read the layer names and both layouts
    names = kit_layer_names(pdk)
    old_layout, old_top = read_layout(old_path, "old")
    new_layout, new_top = read_layout(new_path, "new")
    if old_layout.dbu != new_layout.dbu:
        fail("the database units differ, %g um in the old layout and %g um in the new"
             % (old_layout.dbu, new_layout.dbu))
    if old_top.name != new_top.name:
        say("note: the top cells are named differently, %s and %s" % (old_top.name, new_top.name))

    # Name every layer of either layout before comparing
    old_layers = layer_indexes(old_layout)
    new_layers = layer_indexes(new_layout)
    numbers = sorted(set(old_layers) | set(new_layers))
    unnamed = [number for number in numbers if number not in names and number not in MERGE_LAYERS]
    if unnamed:
        fail("layer %s has no name in the kit's layer map" % " ".join(layer_key(number) for number in unnamed))
    names.update(MERGE_LAYERS)
    say("%d layers in either layout, all named" % len(numbers))

    # Count the flat shapes of each side
    started = time.time()
    old_shapes, old_texts = flat_counts(old_layout, old_top)
    new_shapes, new_texts = flat_counts(new_layout, new_top)
    say("counted %d old and %d new flat shapes in %.1f s"
        % (sum(old_shapes.values()), sum(new_shapes.values()), time.time() - started))

    # XOR every layer flat, tile by tile
    started = time.time()
    processor = pya.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    results = {}
    script = []
    for position, number in enumerate(numbers):
        for layout, top, layers, side in ((old_layout, old_top, old_layers, "old"),
                                          (new_layout, new_top, new_layers, "new")):
            # Give a layer missing on one side an empty layer
            layer = layers.get(number)
            if layer is None:
                layer = layout.layer()
            processor.input("%s%d" % (side, position), layout, top.cell_index(), layer)
        results[number] = pya.Region()
        processor.output("xor%d" % position, results[number])
        script.append("_output(xor%d, old%d ^ new%d);" % (position, position, position))
    processor.queue("\n".join(script))
    try:
        processor.execute("mask XOR")
    except Exception as error:
        fail("the XOR did not finish (%s)" % error)
    say("XOR of %d layers done in %.1f s" % (len(numbers), time.time() - started))

    # Compare the texts of each layer
    started = time.time()
    text_counts = {}
    for number in numbers:
        if old_texts.get(number, 0) == 0 and new_texts.get(number, 0) == 0:
            text_counts[number] = 0
            continue
        text_counts[number] = text_difference(old_top, old_layers.get(number), new_top, new_layers.get(number))
    say("compared %d old and %d new flat texts in %.1f s"
        % (sum(old_texts.values()), sum(new_texts.values()), time.time() - started))

    # List every layer
    say("%-16s %-8s %-6s %-8s %12s %12s %16s %10s %15s"
        % ("layer", "gds", "class", "result", "old shapes", "new shapes", "xor area (um2)", "xor shapes", "differing texts"))
    changed = []
    for number in numbers:
        name = names[number]
        region = results[number].merged()
        area = region.area() * old_layout.dbu * old_layout.dbu
        count = region.count()
        differs = count > 0 or text_counts[number] > 0
        kind = "metal" if is_metal(name) else "base"
        say("%-16s %-8s %-6s %-8s %12d %12d %16.6f %10d %15d"
            % (display_name(name), layer_key(number), kind, "differs" if differs else "equal",
               old_shapes.get(number, 0), new_shapes.get(number, 0), area, count, text_counts[number]))
        if differs:
            changed.append((number, name, kind))

    # List the changed masks, base layers first
    base = [item for item in changed if item[2] == "base"]
    metal = [item for item in changed if item[2] == "metal"]
    masks = []
    for number, name, kind in base + sorted(metal, key=lambda item: (item[1][0][0], int(item[1][0][1:]))):
        if name[0] not in masks:
            masks.append(name[0])

    # Judge the change
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0
    say("%d layers equal, %d differ, %.1f s in all, peak memory %.0f MB"
        % (len(numbers) - len(changed), len(changed), time.time() - START, peak))
    if base:
        listed = ", ".join("%s (%s)" % (display_name(name), layer_key(number)) for number, name, kind in base)
        if len(base) == 1:
            say("FAIL, base layer %s differs, which a metal-only change must leave as it is" % listed)
        else:
            say("FAIL, base layers %s differ, which a metal-only change must leave as they are" % listed)
    else:
        say("PASS, no base layer differs")
    say("changed masks: %s" % (" ".join(masks) if masks else "none"))
    write_report()
    sys.exit(1 if base else 0)


# Stop on any error of the comparison itself
try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail("the comparison stopped, %s: %s" % (type(error).__name__, error))
