import csv
import pya

WIDTH = 800

# Register colours by unit, as the legend lists them. Everything else is grey.
UNITS = [
    ('capture', '#ff66cc'), ('pfb', '#ff9933'), ('fft', '#ffdd33'), ('tracker', '#33cc33'),
    ('quasar', '#33cccc'), ('framer', '#3399ff'), ('recorder', '#cc66ff'), ('regs', '#ff3333'),
]
ALIASES = {'timebase': 'capture', 'spi': 'regs', 'clocks': 'regs'}
HEAT = ['#1a1a66', '#1f4fb3', '#1f9fb3', '#33b34d', '#b3b31f', '#e67e1a', '#e61a1a', '#ff66ff']
HEAT_STEP = 20.0


def read_boxes(path):
    boxes = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            boxes.append((fields[0], [float(v) for v in fields[1:5]], fields[5] if len(fields) > 5 else ''))
    return boxes


def um_box(coords):
    return pya.DBox(*coords)


def outline(coords):
    box = um_box(coords)
    corners = [box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1]
    return pya.DPath(corners, 2.0)


def add_layer(view, index, colour, frame, pattern, width):
    properties = pya.LayerPropertiesNode()
    properties.source = '%d/0' % index
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def render(layout, layers, path, area):
    view = pya.LayoutView()
    view.set_config('background-color', '#000000')
    view.set_config('grid-visible', 'false')
    view.set_config('text-font', '0')
    view.set_config('text-lazy-rendering', 'false')
    view.set_config('text-color', '#ffffff')
    view.show_layout(layout, False)
    view.clear_layers()
    for index, colour, frame, pattern, width in layers:
        add_layer(view, index, colour, frame, pattern, width)
    view.max_hier()
    view.zoom_box(area)
    height = int(WIDTH * area.height() / area.width())
    view.save_image(path, WIDTH, height)


# dump, layout_png and congestion_png are set by klayout -rd.
boxes = read_boxes(dump + '/instances.txt')
die = um_box(next(b for kind, b, _ in boxes if kind == 'die'))
core = um_box(next(b for kind, b, _ in boxes if kind == 'core'))

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell('layout')
unit_index = {name: 10 + i for i, (name, _) in enumerate(UNITS)}
for kind, coords, label in boxes:
    if kind in ('die', 'core'):
        index = 1
    elif kind == 'pad':
        index = 2
    elif kind == 'macro':
        index = 3
    elif kind == 'spare':
        index = 4
    elif ALIASES.get(kind, kind) in unit_index:
        index = unit_index[ALIASES.get(kind, kind)]
    else:
        index = 4
    shape = outline(coords) if kind in ('die', 'core') else um_box(coords)
    top.shapes(layout.layer(index, 0)).insert(shape)
    if label and kind != 'spare':
        box = um_box(coords)
        top.shapes(layout.layer(5, 0)).insert(pya.DText(label, box.center().x, box.center().y))

# Legend in the seal ring margin
legend_y = die.top - 90
for i, (name, _) in enumerate(UNITS):
    x = die.left + 60 + i * (die.width() - 120) / len(UNITS)
    top.shapes(layout.layer(unit_index[name], 0)).insert(pya.DBox(x, legend_y, x + 40, legend_y + 40))
    top.shapes(layout.layer(5, 0)).insert(pya.DText(name, x + 60, legend_y))

layers = [(1, '#808080', None, 1, 1), (2, '#505050', '#707070', 0, 0), (3, '#2a3f6f', '#9fb3ff', 0, 1),
          (4, '#3a3a3a', None, 0, 0)]
layers += [(unit_index[name], colour, None, 0, 0) for name, colour in UNITS]
layers += [(5, '#ffffff', None, 0, 0)]
render(layout, layers, layout_png, die)

# CONGESTION
# Only tiles over the standard cell area are drawn: the pad ring has no
# routing capacity in the estimate, and the SRAMs block the lower layers.
heat = pya.Layout()
heat.dbu = 0.001
top = heat.create_cell('congestion')
macros = [um_box(coords) for kind, coords, _ in boxes if kind == 'macro']
with open(dump + '/rudy.csv') as file:
    for row in csv.DictReader(file):
        value = float(row['value (%)'])
        box = pya.DBox(float(row['x0']), float(row['y0']), float(row['x1']), float(row['y1']))
        centre = box.center()
        if value <= 0.0 or not core.contains(centre) or any(m.contains(centre) for m in macros):
            continue
        level = min(int(value / HEAT_STEP), len(HEAT) - 1)
        top.shapes(heat.layer(20 + level, 0)).insert(box)
for kind, coords, label in boxes:
    if kind == 'macro':
        top.shapes(heat.layer(3, 0)).insert(um_box(coords))
    elif kind == 'core':
        top.shapes(heat.layer(1, 0)).insert(outline(coords))
for level in range(len(HEAT)):
    x = core.left + level * core.width() / len(HEAT)
    top.shapes(heat.layer(20 + level, 0)).insert(pya.DBox(x, die.top - 90, x + 40, die.top - 50))
    top.shapes(heat.layer(5, 0)).insert(pya.DText('%d%%' % (level * HEAT_STEP), x + 60, die.top - 90))

layers = [(20 + level, colour, None, 0, 0) for level, colour in enumerate(HEAT)]
layers += [(1, '#808080', None, 1, 1), (3, '#2a3f6f', '#9fb3ff', 0, 1), (5, '#ffffff', None, 0, 0)]
render(heat, layers, congestion_png, die)

# SPARES
# With spares_png set, a picture of where the spare cells stand: each spare
# drawn as a 12 um square about its place (a cell is 2 to 30 um wide, under
# 4 um at this scale), diodes apart from the logic spares, the other cells
# in grey.
try:
    spares_png
except NameError:
    spares_png = ''
if spares_png:
    spare = pya.Layout()
    spare.dbu = 0.001
    top = spare.create_cell('spares')
    count = {'diode': 0, 'logic': 0}
    for kind, coords, label in boxes:
        if kind in ('die', 'core'):
            top.shapes(spare.layer(1, 0)).insert(outline(coords))
        elif kind == 'macro':
            top.shapes(spare.layer(3, 0)).insert(um_box(coords))
        elif kind == 'pad':
            top.shapes(spare.layer(2, 0)).insert(um_box(coords))
        elif kind == 'spare':
            centre = um_box(coords).center()
            diode = 'antenna' in label
            count['diode' if diode else 'logic'] += 1
            square = pya.DBox(centre.x - 6, centre.y - 6, centre.x + 6, centre.y + 6)
            top.shapes(spare.layer(31 if diode else 30, 0)).insert(square)
        else:
            top.shapes(spare.layer(4, 0)).insert(um_box(coords))
    legend_y = die.top - 90
    for i, (index, name) in enumerate(((30, 'spare logic and flops (%d)' % count['logic']),
                                       (31, 'spare diodes (%d)' % count['diode']))):
        x = die.left + 60 + i * die.width() / 2
        top.shapes(spare.layer(index, 0)).insert(pya.DBox(x, legend_y, x + 40, legend_y + 40))
        top.shapes(spare.layer(5, 0)).insert(pya.DText(name, x + 60, legend_y))
    layers = [(4, '#3a3a3a', None, 0, 0), (1, '#808080', None, 1, 1), (2, '#505050', '#707070', 0, 0),
              (3, '#2a3f6f', '#9fb3ff', 0, 1), (30, '#ffdd33', None, 0, 0), (31, '#ff3333', None, 0, 0),
              (5, '#ffffff', None, 0, 0)]
    render(spare, layers, spares_png, die)
