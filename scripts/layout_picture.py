# draws a placed DEF with its standard cells coloured by unit, its macros and its pins
# usage: klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd png=X.png [-rd width=1200] [-rd small=Y.png -rd small_width=240]
import collections
import glob
import os
import re
import time

import pya

start = time.time()
def_path = globals()["def"]

# units by instance name, first match wins. A register that drives a block port or a top-level bus is named
# after it (tx0_data is the output stage of port 0, bin_count holds the crossbar's bin pointers).
units = [
    ("link inputs", "#0072B2", r"g_link\[\d+\]\.|rx\d+_ready\$|config_word\["),
    ("reorder ports", "#E69F00", r"g_port\[\d+\]\.|tx\d+_(data|valid|last)\b"),
    ("output buffers and crossbar", "#CC79A7", r"g_pipeline\[\d+\]\.u_output_buffer\.|u_crossbar\.|bin_count\[|buffer_request\["),
    ("frame control and configuration", "#D55E00", r"u_frame_control\.|u_config_decoder\.|err\$|config_ready\$|config_reset_q\$"),
]
unit_patterns = [(name, re.compile(pattern)) for name, _, pattern in units]
colours = {name: colour for name, colour, _ in units}
pipeline_name = re.compile(r"g_pipeline\[(\d+)\]\.")
pipeline_colours = ["#009E73", "#56B4E9", "#F0E442", "#999933"]
neutral_name = re.compile(r"clkbuf_|clkload|clk_|delaybuf_|hold\d+$")
neutral_caption, neutral_colour = "clock tree, hold, tie and fanout cells", "#C4C4C4"


def unit_of(name):
    for unit, pattern in unit_patterns:
        if pattern.match(name):
            return unit
    match = pipeline_name.match(name)
    if match:
        return "pipeline " + match.group(1)
    return None


# cell sizes from the kit's lef views
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, "fakeram7_128x64.lef"), os.path.join(lef_dir, "fakeregfile_128x64.lef")]
sizes = {}
for lef in lefs:
    macro = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# die, components, signal pins and net connections
die = None
scale = 1000.0
cells = {}
pins = []
nets = []
section = None
pending = []
connecting = False
with open(def_path) as file:
    for line in file:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [int(value) / scale for value in re.findall(r"-?\d+", text)[:4]]
            elif text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = text.split()[0]
            continue
        if text.startswith("END "):
            section = None
            continue

        if section in ("COMPONENTS", "PINS"):
            pending.append(text)
            if not text.endswith(";"):
                continue
            record = " ".join(pending)
            pending = []
            words = record.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
            if len(words) < 3 or words[0] != "-" or not place:
                continue
            name = words[1].replace("\\", "")
            x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
            if section == "COMPONENTS":
                cells[name] = (words[2], x, y, place.group(4))
            elif "+ SPECIAL" not in record:
                shape = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
                pins.append((name, x, y, [int(value) / scale for value in shape.groups()] if shape else [0, 0, 0, 0]))

        # only the connection lines of a net, its wiring is skipped
        elif section == "NETS":
            if text.startswith("- "):
                connecting = True
                members = []
                if not text.split()[1].startswith("clk"):
                    nets.append(members)
            elif not (connecting and text.startswith("(")):
                connecting = False
                continue
            head = text.split(" + ")[0]
            members += [cell.replace("\\", "") for cell in re.findall(r"\( (\S+) \S+ \)", head) if cell != "PIN"]
            if " + " in text or text.endswith(";"):
                connecting = False
read_time = time.time() - start
if die is None or not cells:
    raise RuntimeError("%s holds no die area or no components" % def_path)
missing = sorted({master for master, _, _, _ in cells.values() if master not in sizes and not master.startswith(("FILLER", "TAPCELL"))})
if missing:
    raise RuntimeError("no lef size for %s" % ", ".join(missing[:5]))

# logic cells and the units that their names give
label = {}
logic = set()
neutral = set()
macros = []
for name, (master, x, y, orient) in cells.items():
    if master.startswith("fake"):
        macros.append((name, master, x, y, orient))
    elif master.startswith(("FILLER", "TAPCELL")) or name.startswith(("PHY_", "TAP_")):
        continue
    elif neutral_name.match(name):
        neutral.add(name)
    else:
        logic.add(name)
        unit = unit_of(name)
        if unit:
            label[name] = unit
named = len(label)
if not named:
    raise RuntimeError("no instance name in %s matches a unit" % def_path)

# the netlist is flat, so only registers and clock gates keep their unit's name. The other logic takes, wave by
# wave, the unit that most of its labelled neighbours hold, through nets of at most 24 cells to keep out
# reset and enable trees.
neighbours = collections.defaultdict(list)
for members in nets:
    members = [cell for cell in members if cell in logic]
    if 2 <= len(members) <= 24:
        for cell in members:
            neighbours[cell].append(members)
while True:
    wave = {}
    for cell in logic:
        if cell in label:
            continue
        votes = collections.Counter(label[other] for members in neighbours[cell] for other in members if other in label)
        if votes:
            wave[cell] = max(sorted(votes), key=votes.get)
    if not wave:
        break
    label.update(wave)
neutral |= logic - set(label)

pipelines = sorted({unit for unit in label.values() if unit.startswith("pipeline ")}, key=lambda unit: int(unit.split()[1]))
for index, unit in enumerate(pipelines):
    colours[unit] = pipeline_colours[index % len(pipeline_colours)]
legend_units = [name for name, _, _ in units] + pipelines

# one layer per unit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.cell(layout.add_cell("picture"))
layers = {}


def shapes(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[key])


def box(key, left, bottom, right, upper):
    shapes(key).insert(pya.DBox(left, bottom, right, upper))


def caption(key, string, x, y, height, centred=True):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / generator.dheight())
    bounds = region.bbox()
    shift_x = int(round(x / layout.dbu)) - (bounds.center().x if centred else bounds.left)
    shift_y = int(round(y / layout.dbu)) - bounds.center().y
    shapes(key).insert(region.moved(shift_x, shift_y))


die_left, die_bottom, die_right, die_top = die
box("die", die_left, die_bottom, die_right, die_top)

counts = collections.Counter()
for name in sorted(label.keys() | neutral):
    master, x, y, _ = cells[name]
    key = "neutral" if name in neutral else label[name]
    cell_width, cell_height = sizes[master]
    box(key, x, y, x + cell_width, y + cell_height)
    counts[key] += 1

# macros as outlined boxes, T for a table and B for a reorder buffer, with the index of its unit
for name, master, x, y, orient in macros:
    macro_width, macro_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        macro_width, macro_height = macro_height, macro_width
    box("macro", x, y, x + macro_width, y + macro_height)
    index = re.search(r"\[(\d+)\]", name)
    tag = ("T" if "table" in name else "B") + (index.group(1) if index else "")
    caption("macro text", tag, x + macro_width / 2, y + macro_height / 2, min(macro_width * 0.45, 6.0))

# pins as ticks out of their edge, rx in the colour of the link inputs and tx in that of the ports
tick = 0.03 * (die_right - die_left)
for name, x, y, shape in pins:
    key = "rx pins" if name.startswith("rx") else "tx pins" if name.startswith("tx") else "other pins"
    along_y = max((shape[3] - shape[1]) / 2, 0.06)
    along_x = max((shape[2] - shape[0]) / 2, 0.3)
    if x - die_left < 1.0:
        box(key, die_left - tick, y - along_y, die_left + 0.4, y + along_y)
    elif die_right - x < 1.0:
        box(key, die_right - 0.4, y - along_y, die_right + tick, y + along_y)
    elif y - die_bottom < 1.0:
        box(key, x - along_x, die_bottom - tick, x + along_x, die_bottom + 0.4)
    else:
        box(key, x - along_x, die_top - 0.4, x + along_x, die_top + tick)

# legend east of the die, outside the small picture
margin = tick * 1.5
die_extent = pya.DBox(die_left - margin, die_bottom - margin, die_right + margin, die_top + margin)
row = 0.055 * (die_top - die_bottom)
text_height = row * 0.34
left = die_right + margin * 2
y = die_top - row / 2
entries = [(unit, unit) for unit in legend_units] + [("neutral", neutral_caption)]
entries += [("macro", "T tables, B reorder buffers"), ("rx pins", "rx pins"), ("tx pins", "tx pins")]
for key, string in entries:
    box(key, left, y - row * 0.3, left + row * 0.6, y + row * 0.3)
    caption("legend text", string, left + row * 0.9, y, text_height, centred=False)
    y -= row
legend_extent = die_extent + top.dbbox_per_layer(layers["legend text"]).enlarged(margin, 0)

# draw, later layers on top, so a macro's label is drawn over its box
view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = top
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
styles = {
    "die": ("#ffffff", "#404040", 1, 1),
    "neutral": (neutral_colour, neutral_colour, 0, 0),
    "macro": ("#f2f2f2", "#202020", 0, 2),
    "macro text": ("#202020", "#202020", 0, 0),
    "rx pins": (colours["link inputs"], colours["link inputs"], 0, 0),
    "tx pins": (colours["reorder ports"], colours["reorder ports"], 0, 0),
    "other pins": ("#404040", "#404040", 0, 0),
    "legend text": ("#202020", "#202020", 0, 0),
}
for unit in legend_units:
    styles[unit] = (colours[unit], colours[unit], 0, 0)
for key, index in layers.items():
    fill, frame, pattern, line_width = styles[key]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(index).layer
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


def save(path, width, extent):
    height = int(round(width * extent.height() / extent.width()))
    view.save_image_with_options(path, width, height, 0, 3, 0, extent, False)
    print("wrote %s, %d x %d" % (path, width, height))


save(globals()["png"], int(globals().get("width", "1200")), legend_extent)
if "small" in globals():
    save(globals()["small"], int(globals().get("small_width", "240")), die_extent)

for unit in legend_units + ["neutral"]:
    print("%-40s %s %6d cells" % (neutral_caption if unit == "neutral" else unit, styles[unit][0], counts[unit]))
print("%d of %d logic cells named by their unit, %d placed by their nets, %d left neutral"
      % (named, len(logic), len(label) - named, len(logic) - len(label)))
print("%.1f s, %.1f s of it to read the def" % (time.time() - start, read_time))
