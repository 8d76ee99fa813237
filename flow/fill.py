# -----------------------------------------------------------------------------
# fill.py  density fill of the active, poly and metal layers
# -----------------------------------------------------------------------------

import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

results_dir = os.environ["RESULTS_DIR"]
top_name = os.environ["TOP"]
work_dir = os.path.join(results_dir, "gds")
source_path = sys.argv[1] if len(sys.argv) > 2 else os.path.join(work_dir, "sealed.gds")
target_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(work_dir, "filled.gds")

# =============================================================================
# Layers and rules
# =============================================================================

FILLER       = 22
NOFILL       = 23

ACTIV        = 1
GATPOLY      = 5
CONT         = 6
NSD          = 7
PSD          = 14
TRANS        = 26
SALBLOCK     = 28
NWELL        = 31
NBULAY       = 32
EDGESEAL     = 39
PWELL        = 46
NOMETFILLER  = 160
TOPMETAL1    = 126

# keep-outs in um
SEAL_MARGIN  = 6.0     # Seal.b asks 4.9 of Activ
HARD_MARGIN  = 2.0     # macros, pad cells and bond pads
ACTIV_SPACE  = 1.1     # AFil.c1 0.42, GFil.d 1.1
POLY_SPACE   = 1.1     # AFil.c, GFil.d
WELL_SPACE   = 1.1     # AFil.d 1.0, GFil.e 1.1
TRANS_SPACE  = 1.1     # AFil.e 1.0, GFil.f 1.1
PBLOCK_SPACE = 1.5     # AFil.i
METAL_SPACE  = 0.42    # MFil.c, MFil.b
METAL_TRANS  = 1.0     # MFil.d

# Metal fill keeps further from clock wires, on their own layer and on the
# layers above and below, because timing is extracted without fill, and
# fill that loads a capture clock more than its data costs hold margin.
CLOCK_SPACE  = 1.5
CLOCK_SIDE   = 0.5

# Activ fill with GatPoly across it, as in the kit's own pattern. The poly
# runs 0.2 past the Activ in x (GFil.j 0.18); the steps keep Activ fill 0.6
# apart (AFil.b 0.42) and poly fill 0.8 apart (GFil.c).
ACTIV_BOX    = (0.2, 0.0, 4.2, 4.8)
POLY_BOX     = (0.0, 0.9, 4.4, 3.9)
FEOL_STEP    = (5.2, 5.4)

# Metal fill: squares on a 6 um grid where a whole square fits far from any
# wire, and the gaps between wires cut at the largest fill width (MFil.a2
# 5.0) and opened at the smallest (MFil.a1 1.0). Metal1 and Metal2 carry
# the least drawn metal (under 30% and 20% of the die), so their squares
# cover 56% against the global minimum of 35% (M1.j, Mn.j). The upper layers
# cover 25%, which keeps them under the global maximum of 60% (Mn.k).
METALS       = [("Metal1", 8, 4.5), ("Metal2", 10, 4.5), ("Metal3", 30, 3.0),
                ("Metal4", 50, 3.0), ("Metal5", 67, 3.0)]
OPEN_RADIUS  = 4.0
SPARSE_STEP  = 6.0
GAP_SIZE     = 5.0
GAP_STEP     = 5.42
MIN_WIDTH    = 1.0

HARD_CELLS = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")

start = time.time()


def log(text):
    print("fill %6.1f s  %s" % (time.time() - start, text), flush=True)


# Layers drawn here, Activ standing for Activ and GatPoly. A change in metal
# alone draws its changed layers again and takes the fill of every other
# layer from the GDS of its base release (FILL_BASE), because a second
# drawing of an unchanged layer may differ from the first.
LAYER_NAMES = ["Activ"] + [name for name, _, _ in METALS]
drawn = os.environ.get("FILL_LAYERS", " ".join(LAYER_NAMES)).split()
taken = [name for name in LAYER_NAMES if name not in drawn]
base_path = os.environ.get("FILL_BASE", "")
if not drawn or set(drawn) - set(LAYER_NAMES):
    log("FILL_LAYERS must name some of %s, not %s" % (" ".join(LAYER_NAMES), " ".join(drawn)))
    sys.exit(1)
if taken and not os.path.isfile(base_path):
    log("the fill of %s comes from FILL_BASE, and there is no file %s" % (" ".join(taken), base_path))
    sys.exit(1)
if not taken and base_path:
    log("every layer is drawn, so FILL_BASE %s must not be given" % base_path)
    sys.exit(1)


layout = db.Layout()
layout.read(source_path)
top = layout.cell(top_name)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype=0, near=None):
    """Merged shapes of a layer, only those that touch NEAR if given."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    if near is None:
        region = db.Region(top.begin_shapes_rec(index))
    else:
        region = db.Region(db.RecursiveShapeIterator(layout, top, index, near, False))
    region.merge()
    return region


def grid(frame, size, step):
    """Squares of SIZE at STEP over FRAME, as one region."""
    tiles = db.Region()
    count_x = int(frame.width() // um(step)) + 2
    count_y = int(frame.height() // um(step)) + 2
    row = db.Region()
    for column in range(count_x):
        left = frame.left + um(column * step)
        row.insert(db.Box(left, 0, left + um(size), um(size)))
    for line in range(count_y):
        tiles += row.moved(0, frame.bottom + um(line * step))
    return tiles


# =============================================================================
# Clock wires
# =============================================================================

# The GDS holds no net names, so the clock wires come from the DEF that it
# was made from. Nets marked USE CLOCK are the trees and the clock ports.
def_path = os.path.join(results_dir, "final.def")
clock_nets = set()
with open(def_path) as handle:
    in_nets = False
    for line in handle:
        if line.startswith(("NETS ", "SPECIALNETS ")):
            in_nets = True
        elif line.startswith(("END NETS", "END SPECIALNETS")):
            in_nets = False
        elif in_nets:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net_name = match.group(1)
            if "+ USE CLOCK" in line:
                clock_nets.add(net_name)
if not clock_nets:
    log("no clock net in %s" % def_path)
    sys.exit(1)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefdef.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in (
    "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist")]
lefdef.read_lef_with_def = False
lefdef.net_property_name = "net"
lefdef.produce_special_routing = False
lefdef.produce_pins = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_obstructions = False
routing = db.Layout()
routing.read(def_path, options)
if abs(routing.dbu - dbu) > 1e-12:
    log("DEF unit %g differs from the GDS unit %g" % (routing.dbu, dbu))
    sys.exit(1)
routing_top = routing.top_cell()

clock_wires = {}
for index in routing.layer_indexes():
    info = routing.get_info(index)
    if info.datatype != 0:
        continue
    region = clock_wires.setdefault(info.layer, db.Region())
    for shape in routing_top.shapes(index).each():
        if shape.property("net") in clock_nets:
            region.insert(shape.polygon)
    region.merge()
log("clock wires: %d nets, %.0f um2" % (
    len(clock_nets), sum(region.area() for region in clock_wires.values()) * dbu ** 2))


# =============================================================================
# Fill area
# =============================================================================

inside = shapes(EDGESEAL).holes()
if inside.is_empty():
    log("no seal ring hole in %s" % source_path)
    sys.exit(1)
inside = inside.sized(-um(SEAL_MARGIN))
frame = inside.bbox()

hard = db.Region()
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name == "sealring":
        continue
    if name.startswith(HARD_CELLS):
        hard.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())
hard = hard.merged().sized(um(HARD_MARGIN))
cells.merge()
open_area = inside - hard
log("inside %.0f um2, macros and pads %.0f um2, cell rows %.0f um2" % (
    inside.area() * dbu ** 2, (hard & inside).area() * dbu ** 2, cells.area() * dbu ** 2))

# =============================================================================
# Activ and GatPoly
# =============================================================================

if "Activ" in drawn:
    # Only the space between the cells is filled, so the cell outlines are the
    # main keep-out. The layers below catch shapes that reach past an outline.
    # Flattening every cell takes minutes, so only shapes near that space are
    # read.
    feol = open_area - cells
    near = feol.sized(um(2 * PBLOCK_SPACE))
    feol -= (shapes(ACTIV, 0, near) + shapes(ACTIV, 20, near)).sized(um(ACTIV_SPACE))
    feol -= (shapes(GATPOLY, 0, near) + shapes(CONT, 0, near)).sized(um(POLY_SPACE))
    feol -= (shapes(PSD, 0, near) + shapes(NSD, 21, near)
             + shapes(SALBLOCK, 0, near)).sized(um(POLY_SPACE))
    feol -= (shapes(NWELL, 0, near) + shapes(NBULAY, 0, near)).sized(um(WELL_SPACE))
    feol -= shapes(TRANS, 0, near).sized(um(TRANS_SPACE))
    feol -= shapes(PWELL, 21, near).sized(um(PBLOCK_SPACE))
    feol -= shapes(ACTIV, NOFILL, near) + shapes(GATPOLY, NOFILL, near)

    activ_fill = layout.layer(ACTIV, FILLER)
    poly_fill = layout.layer(GATPOLY, FILLER)
    unit = layout.create_cell("fill_activ_poly")
    unit.shapes(activ_fill).insert(db.DBox(*ACTIV_BOX))
    unit.shapes(poly_fill).insert(db.DBox(*POLY_BOX))

    # The footprint reaches half a step gap past the shapes, and the region is
    # widened by as much, so units in separate pieces of the region keep the
    # same gaps as units in one piece.
    margin_x = (FEOL_STEP[0] - (POLY_BOX[2] - POLY_BOX[0])) / 2
    margin_y = (FEOL_STEP[1] - (ACTIV_BOX[3] - ACTIV_BOX[1])) / 2
    footprint = db.Box(um(-margin_x), um(-margin_y),
                       um(POLY_BOX[2] + margin_x), um(ACTIV_BOX[3] + margin_y))
    feol = feol.sized(um(margin_x), um(margin_y))
    top.fill_region(feol, unit.cell_index(), footprint, None)
    units = sum(instance.size() for instance in top.each_inst()
                if instance.cell_index == unit.cell_index())
    log("activ and poly: %d units, %.0f um2 of Activ, %.0f um2 of GatPoly" % (
        units, units * db.DBox(*ACTIV_BOX).area(), units * db.DBox(*POLY_BOX).area()))

# =============================================================================
# Metal1 to Metal5
# =============================================================================

gaps = grid(frame, GAP_SIZE, GAP_STEP)
stack = [layer for _, layer, _ in METALS] + [TOPMETAL1]
neighbours = {layer: stack[max(0, place - 1):place] + stack[place + 1:place + 2]
              for place, layer in enumerate(stack)}


def metal_fill(job):
    """Fill of one metal layer, written to a file of its own."""
    name, layer, size = job
    free = open_area - cells if name == "Metal1" else open_area
    near = free.sized(um(1.0))
    free -= (shapes(layer, 0, near) + shapes(layer, 2, near)).sized(um(METAL_SPACE))
    free -= shapes(layer, NOFILL, near) + shapes(NOMETFILLER, 0, near)
    free -= clock_wires.get(layer, db.Region()).sized(um(CLOCK_SPACE))
    for other in neighbours[layer]:
        free -= clock_wires.get(other, db.Region()).sized(um(CLOCK_SIDE))
    free -= shapes(TRANS, 0, near).sized(um(METAL_TRANS))

    # Wide space takes the sparse squares; the rest, the gaps between
    # wires, is cut into pieces of at most 5 um and the slivers dropped.
    wide = free.sized(-um(OPEN_RADIUS)).sized(um(OPEN_RADIUS))
    opening = um(MIN_WIDTH / 2)
    placed = (wide & grid(frame, size, SPARSE_STEP)).sized(-opening).sized(opening)
    narrow = free - wide.sized(um(METAL_SPACE))
    pieces = (narrow & gaps).sized(-opening).sized(opening)

    # Opening keeps every piece 1 um wide along x and y only: where wires
    # end in a stagger, a piece can still narrow diagonally, or two pieces
    # come closer than 0.42 (MFil.a1, MFil.b). Such pieces are dropped.
    fill = (placed + pieces).merged()
    flaws = fill.width_check(um(MIN_WIDTH)).polygons(1)
    flaws += fill.space_check(um(METAL_SPACE)).polygons(1)
    dropped = fill.interacting(flaws)
    fill -= dropped

    part = db.Layout()
    part.dbu = dbu
    part.create_cell(top_name).shapes(part.layer(layer, FILLER)).insert(fill)
    path = "%s.%s.gds" % (target_path, name)
    part.write(path)
    return name, path, fill.count(), fill.area() * dbu ** 2, dropped.count()


# The layers are filled in parallel by forked copies of this process, which
# share the layout read above.
threads = int(os.environ.get("FILL_THREADS", "4"))
with multiprocessing.get_context("fork").Pool(threads) as pool:
    results = pool.map(metal_fill, [metal for metal in METALS if metal[0] in drawn], chunksize=1)
for name, path, count, area, dropped in results:
    part = db.Layout()
    part.read(path)
    for index in part.layer_indexes():
        info = part.get_info(index)
        top.shapes(layout.layer(info.layer, info.datatype)).insert(part.top_cell().shapes(index))
    os.remove(path)
    log("%s: %d shapes, %.0f um2, %d dropped" % (name, count, area, dropped))

# =============================================================================
# Fill of the base release
# =============================================================================

# The base's Activ and GatPoly fill is one cell placed in arrays, and its
# metal fill lies in the top cell on the fill datatype.
if taken:
    base = db.Layout()
    base.read(base_path)
    base_top = base.cell(top_name)
    if base_top is None or abs(base.dbu - dbu) > 1e-12:
        log("%s has no top cell %s with the unit %g" % (base_path, top_name, dbu))
        sys.exit(1)

if "Activ" in taken:
    base_unit = base.cell("fill_activ_poly")
    if base_unit is None or layout.cell("fill_activ_poly") is not None:
        log("the Activ and GatPoly fill cell is missing in %s or present already" % base_path)
        sys.exit(1)
    unit = layout.create_cell("fill_activ_poly")
    for index in base.layer_indexes():
        unit.shapes(layout.layer(base.get_info(index))).insert(base_unit.shapes(index))
    units = 0
    for instance in base_top.each_inst():
        if instance.cell_index == base_unit.cell_index():
            array = instance.cell_inst.dup()
            array.cell_index = unit.cell_index()
            top.insert(array)
            units += instance.size()
    log("activ and poly: %d units taken from %s" % (units, base_path))

for name, layer, _ in METALS:
    if name not in taken:
        continue
    index = base.find_layer(layer, FILLER)
    if index is None or base_top.shapes(index).is_empty():
        log("%s has no %s fill" % (base_path, name))
        sys.exit(1)
    target = top.shapes(layout.layer(layer, FILLER))
    if not target.is_empty():
        log("%s holds %s fill already" % (source_path, name))
        sys.exit(1)
    target.insert(base_top.shapes(index))
    log("%s: %d shapes taken from %s" % (name, target.size(), base_path))

layout.write(target_path)
log("written %s" % target_path)
