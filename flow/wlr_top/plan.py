# Top level floorplan generator

import argparse
import math
import re
import sys

import odb

# Fixed by the specification
CHANNEL_UM = 12.0
BUMP_PITCH_UM = 50.0
PLANNED_PARTITION_UM = (182.0, 108.0)

# Chosen here, each printed below with what it gives. The row halo must
# equal MACRO_ROWS_HALO_Y in config.mk.
COLUMN_UTILIZATION = 0.50
BAND_TRACK_SHARE = 0.60
HOST_PIN_SLOT_UM = 0.064
HOST_PIN_SHARE = 0.80
SRAM_HALO_UM = 2.16
ROWS_HALO_UM = 2.16
PORT_BUFFER = "BUFx2_ASAP7_75t_L"
STRIP_DENSITY = 0.50
STRIP_MIN_ROWS = 4
CORE_INSET_UM = (0.432, 0.54)

# Die margin beside the outer partitions, one placement grid step
EDGE_UM = 1.728

# Placement grid: lcm of the site (0.054), M3 to M7 pitches and the M5 track
GRID_X_UM = 1.728
ROW_UM = 0.27

# Horizontal signal tracks per micron in the band, M4 and M6
BAND_TRACKS_PER_UM = 1 / 0.048 + 1 / 0.064


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def note(text):
    print(f"plan: {text}")


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--partition", default="wlr_channel")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Find partitions, SRAMs and the top's own cells
partitions = sorted(
    (inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.partition),
    key=lambda inst: inst.getName(),
)
srams = sorted(
    (inst for inst in block.getInsts()
     if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("fakeram")),
    key=lambda inst: inst.getName(),
)
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
if len(partitions) != 4:
    sys.exit(f"plan: expected 4 instances of {arguments.partition}, found {len(partitions)}")
if len(srams) != 3:
    sys.exit(f"plan: expected 3 SRAMs, found {len(srams)}")


# Count each flop at its scan twin's size, since the floorplan swaps them.
# The TAP's few flops, which keep their plain master, are counted alike.
def placed_master(inst):
    master = inst.getMaster()
    match = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master.getName())
    if match:
        twin = database.findMaster("SDF{}x{}_ASAP7_75t_{}".format(*match.groups()))
        if twin is not None:
            return twin
    return master


cell_area = sum(placed_master(inst).getWidth() * placed_master(inst).getHeight() for inst in cells) / dbu**2
sram_area = sum(
    (inst.getMaster().getWidth() / dbu + 2 * SRAM_HALO_UM) * (inst.getMaster().getHeight() / dbu + 2 * SRAM_HALO_UM)
    for inst in srams
)
note(f"top's own cells: {len(cells)}, {cell_area:.0f} um2 with scan twins; SRAMs with halo {sram_area:.0f} um2")

# Partition outline from its abstract
master = partitions[0].getMaster()
partition_width = master.getWidth() / dbu
partition_height = master.getHeight() / dbu
note(f"partition outline {partition_width:.3f} x {partition_height:.3f} um "
     f"(plan estimate {PLANNED_PARTITION_UM[0]} x {PLANNED_PARTITION_UM[1]})")


# Turn a partition so that its top-side pins lean towards the centre column
def top_side_centroid(partition_master):
    total, count = 0.0, 0
    for mterm in partition_master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND") or mterm.getName().startswith("media_"):
            continue
        box = mterm.getBBox()
        total += (box.xMin() + box.xMax()) / 2 / dbu
        count += 1
    return total / count if count else partition_width / 2


leans_east = top_side_centroid(master) >= partition_width / 2
west_orientation = "R0" if leans_east else "MY"
east_orientation = "MY" if leans_east else "R0"
note(f"partition top-side pins lean {'east' if leans_east else 'west'}: "
     f"west pair {west_orientation}, east pair {east_orientation}")

# Size the strip under the partitions: every media port gets its buffer
# there, straight between its die pin and the partition's pin
buffer_master = database.findMaster(PORT_BUFFER)
if buffer_master is None:
    sys.exit(f"plan: no master {PORT_BUFFER}")
buffer_width = buffer_master.getWidth() / dbu
media_pins = sum(1 for mterm in master.getMTerms() if mterm.getName().startswith("media_"))
strip_rows = max(STRIP_MIN_ROWS, math.ceil(media_pins * buffer_width / (partition_width * STRIP_DENSITY)))
south_gap = CORE_INSET_UM[1] + strip_rows * ROW_UM + ROWS_HALO_UM
note(f"south strip: {media_pins} port buffers of {buffer_width} um a partition need {strip_rows} rows "
     f"at {STRIP_DENSITY:.0%}; with the core inset and the {ROWS_HALO_UM} um row halo "
     f"the partitions stand {south_gap:.2f} um up")

# Count the wires that cross the band at the centre column's edges
partition_names = [inst.getName() for inst in partitions]


def band_cut(side):
    crossing = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        on_side, elsewhere = False, False
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getName() in side:
                if not iterm.getMTerm().getName().startswith("media_"):
                    on_side = True
            else:
                elsewhere = True
        if net.getBTerms():
            names = [bterm.getName() for bterm in net.getBTerms()]
            if any(not re.match(r"media\d_", name) for name in names):
                elsewhere = True
        if on_side and elsewhere:
            crossing += 1
    return crossing


west_cut = band_cut(partition_names[:2])
east_cut = band_cut(partition_names[2:])
busiest = max(west_cut, east_cut)
band_height = snap_up(busiest / (BAND_TRACK_SHARE * BAND_TRACKS_PER_UM), ROW_UM)
note(f"band cut: {west_cut} wires west of the column, {east_cut} east; "
     f"{busiest} at {BAND_TRACK_SHARE:.0%} of M4 and M6 tracks needs {band_height:.2f} um")

# Size the centre column from the host pins and from its area
host_pins = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("host_")]
host_span = len(host_pins) * HOST_PIN_SLOT_UM
width_for_pins = host_span / HOST_PIN_SHARE
column_height = south_gap + partition_height
width_for_area = (cell_area / COLUMN_UTILIZATION + sram_area) / column_height
column_width = snap_up(max(width_for_pins, width_for_area), GRID_X_UM)
note(f"host pins: {len(host_pins)} alternating M5 and M7 at {HOST_PIN_SLOT_UM} um span {host_span:.1f} um, "
     f"{width_for_pins:.1f} um at {HOST_PIN_SHARE:.0%}")
note(f"column area: {width_for_area:.1f} um wide at {COLUMN_UTILIZATION:.0%} over {column_height:.2f} um")
note(f"centre column {column_width:.3f} um")

# Outline, west to east: partitions 0 and 1, the column, partitions 2 and 3
pitch = snap_down(partition_width + CHANNEL_UM, GRID_X_UM)
channel = pitch - partition_width
die_width = snap_up(2 * EDGE_UM + 2 * pitch + 2 * partition_width + column_width, GRID_X_UM)
die_height = snap_up(south_gap + partition_height + band_height, ROW_UM)
partition_y = south_gap
column_x0 = EDGE_UM + pitch + partition_width
column_x1 = die_width - EDGE_UM - pitch - partition_width
band_y0 = partition_y + partition_height
note(f"channels between partitions {channel:.3f} um")
note(f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.2f}")

places = {
    partition_names[0]: (EDGE_UM, partition_y, west_orientation),
    partition_names[1]: (EDGE_UM + pitch, partition_y, west_orientation),
    partition_names[2]: (column_x1, partition_y, east_orientation),
    partition_names[3]: (column_x1 + pitch, partition_y, east_orientation),
}

# Put the free-list pair in the column's upper corners, pins facing each
# other, and the log under the east one
free_lists = [inst for inst in srams if inst.getMaster().getName() == "fakeram_256x64"]
logs = [inst for inst in srams if inst.getMaster().getName() == "fakeram7_256x32"]
if len(free_lists) != 2 or len(logs) != 1:
    sys.exit("plan: expected two fakeram_256x64 and one fakeram7_256x32")


def size(inst):
    return inst.getMaster().getWidth() / dbu, inst.getMaster().getHeight() / dbu


west_width, west_height = size(free_lists[0])
east_width, east_height = size(free_lists[1])
sram_top = band_y0 - SRAM_HALO_UM
places[free_lists[0].getName()] = (
    snap_up(column_x0 + SRAM_HALO_UM, GRID_X_UM), snap_down(sram_top - west_height, ROW_UM), "MY")
east_x = snap_down(column_x1 - SRAM_HALO_UM - east_width, GRID_X_UM)
east_y = snap_down(sram_top - east_height, ROW_UM)
places[free_lists[1].getName()] = (east_x, east_y, "R0")
log_width, log_height = size(logs[0])
places[logs[0].getName()] = (
    snap_down(column_x1 - SRAM_HALO_UM - log_width, GRID_X_UM),
    snap_down(east_y - 2 * SRAM_HALO_UM - log_height, ROW_UM), "R0")

# Centre the bump array on the die
bump_x = (die_width % BUMP_PITCH_UM) / 2 + BUMP_PITCH_UM / 2
bump_y = (die_height % BUMP_PITCH_UM) / 2 + BUMP_PITCH_UM / 2
columns = int((die_width - bump_x) // BUMP_PITCH_UM) + 1
rows = int((die_height - bump_y) // BUMP_PITCH_UM) + 1
note(f"bumps: {columns} x {rows} sites at {BUMP_PITCH_UM} um from ({bump_x:.2f}, {bump_y:.2f})")

# Write the outline for the flow and the places for the hooks
with open(f"{arguments.out}/plan.mk", "w") as out:
    out.write("# Generated by flow/wlr_top/plan.py; do not edit\n")
    out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
    # Keep the rails and straps that end on the core's edge inside the die
    inset_x, inset_y = CORE_INSET_UM
    out.write(f"export CORE_AREA = {inset_x} {inset_y} {die_width - inset_x:.3f} {die_height - inset_y:.3f}\n")

with open(f"{arguments.out}/plan.tcl", "w") as out:
    out.write("# Generated by flow/wlr_top/plan.py; do not edit\n")
    out.write(f"set wlr_plan(die) {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
    out.write(f"set wlr_plan(column) {{{column_x0:.3f} 0 {column_x1:.3f} {band_y0:.3f}}}\n")
    out.write(f"set wlr_plan(band) {{0 {band_y0:.3f} {die_width:.3f} {die_height:.3f}}}\n")
    out.write(f"set wlr_plan(host_slot) {HOST_PIN_SLOT_UM}\n")
    out.write(f"set wlr_plan(strip_rows) {strip_rows}\n")
    out.write(f"set wlr_plan(bump_pitch) {BUMP_PITCH_UM}\n")
    out.write(f"set wlr_plan(bump_origin) {{{bump_x:.3f} {bump_y:.3f}}}\n")
    out.write(f"set wlr_plan(sram_halo) {SRAM_HALO_UM}\n")
    out.write("set wlr_places {}\n")
    for name, (x, y, orientation) in places.items():
        out.write(f"lappend wlr_places [list {{{name}}} {x:.3f} {y:.3f} {orientation}]\n")

note(f"wrote {arguments.out}/plan.mk and plan.tcl")
