"""Add the supply via stacks that the power grid left out near macros.

The grid generator drops no via between a row rail (M2) and a strap (M5)
inside a macro grid's halo, edges included. A row rail that lies on a
halo's edge is then fed only where it leaves the halo, which can leave a
long stretch of it without a via to the grid above.

For each rail of each supply net, this stage finds the crossings with a
strap of the same net that have no via, copies the net's own via stack
(from a crossing that has one) to each of them, and keeps clear of other
nets' wires by a spacing margin on each metal layer. A crossing inside a
macro, or within 1 um of one, is left alone, as is one that any other net's
wire comes too near; both are reported. With --rerouted, which the
partition's repair stage gives because it routes every signal net again
after this step, wires are not checked: the router then keeps clear of the
new vias.

Run with: openroad -python -no_init -exit scripts/rail_vias.py --in A.odb --out B.odb
"""

import argparse
import sys

import odb

MARGIN_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048}
MACRO_KEEPOUT_UM = 1.0


def parse():
    ap = argparse.ArgumentParser()
    ap.add_argument("--in", dest="inp", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--nets", default="VDD,VSS")
    ap.add_argument("--rail-layer", default="M2")
    ap.add_argument("--strap-layer", default="M5")
    ap.add_argument("--dry-run", action="store_true")
    ap.add_argument("--rerouted", action="store_true",
                    help="every signal net is routed again after this stage, so other nets' wires are not checked")
    return ap.parse_args()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(r, d):
    return (r[0] - d, r[1] - d, r[2] + d, r[3] + d)


def sbox_layers(sb):
    """(layer name, rectangle) of each layer that an sbox covers"""
    rect = (sb.xMin(), sb.yMin(), sb.xMax(), sb.yMax())
    if not sb.isVia():
        return [(sb.getTechLayer().getName(), rect)]
    via = sb.getBlockVia()
    if via is not None:
        layers = [via.getBottomLayer(), via.getTopLayer()]
    else:
        tv = sb.getTechVia()
        layers = [tv.getBottomLayer(), tv.getTopLayer()]
    return [(l.getName(), rect) for l in layers]


def main():
    args = parse()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.inp)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            b = inst.getBBox()
            macros.append(grow((b.xMin(), b.yMin(), b.xMax(), b.yMax()), int(MACRO_KEEPOUT_UM * dbu)))

    plans = []  # (net, swire, template, crossing origin)
    for name in args.nets.split(","):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"rail_vias: no net {name}")
        swires = list(net.getSWires())
        if not swires:
            sys.exit(f"rail_vias: net {name} has no special wires")
        boxes = [sb for sw in swires for sb in sw.getWires()]
        rails = [sb for sb in boxes if not sb.isVia() and sb.getTechLayer().getName() == args.rail_layer
                 and sb.getDY() < sb.getDX()]
        straps = [sb for sb in boxes if not sb.isVia() and sb.getTechLayer().getName() == args.strap_layer
                  and sb.getDX() < sb.getDY()]
        vias = [sb for sb in boxes if sb.isVia()]
        bottom_vias = [sb for sb in vias if sbox_layers(sb)[0][0] == args.rail_layer]
        if not rails or not straps:
            sys.exit(f"rail_vias: net {name}: {len(rails)} rails on {args.rail_layer}, {len(straps)} straps on {args.strap_layer}")

        # Index the rail vias by row
        by_row = {}
        for v in bottom_vias:
            by_row.setdefault((v.yMin() + v.yMax()) // 2, []).append(v)

        template = None
        missing = []
        for rail in rails:
            ry = (rail.yMin() + rail.yMax()) // 2
            row_vias = by_row.get(ry, [])
            for strap in straps:
                if not (strap.xMin() >= rail.xMin() and strap.xMax() <= rail.xMax()):
                    continue
                if not (strap.yMin() <= rail.yMin() and strap.yMax() >= rail.yMax()):
                    continue
                fed = any(v.xMin() >= strap.xMin() - 1 and v.xMax() <= strap.xMax() + 1 for v in row_vias)
                if fed:
                    if template is None:
                        win = (strap.xMin() - 1, ry - int(0.05 * dbu), strap.xMax() + 1, ry + int(0.05 * dbu))
                        parts = [sb for sb in boxes if sb is not rail and sb is not strap
                                 and sb.xMin() >= win[0] and sb.xMax() <= win[2]
                                 and sb.yMin() >= win[1] and sb.yMax() <= win[3]]
                        template = (strap.xMin(), ry, parts)
                else:
                    missing.append((strap.xMin(), ry, rail, strap))
        if template is None:
            sys.exit(f"rail_vias: net {name}: no crossing with a via to copy")
        names = sorted(set(sb.getBlockVia().getName() if sb.isVia() and sb.getBlockVia() else
                           (sb.getTechVia().getName() if sb.isVia() else sb.getTechLayer().getName())
                           for sb in template[2]))
        print(f"rail_vias: {name}: {len(rails)} rails, {len(straps)} straps, {len(missing)} crossings without a via; "
              f"stack copied from ({template[0] / dbu:.3f}, {template[1] / dbu:.3f}): {', '.join(names)}")
        for x, y, rail, strap in missing:
            plans.append((name, swires[0], template, x, y))

    # Where each copy would lie, layer by layer
    def copy_shapes(template, x, y):
        tx, ty, parts = template
        dx, dy = x - tx, y - ty
        out = []
        for sb in parts:
            for layer, r in sbox_layers(sb):
                out.append((layer, (r[0] + dx, r[1] + dy, r[2] + dx, r[3] + dy)))
        return out

    candidates = []
    inside_macro = 0
    for name, swire, template, x, y in plans:
        shapes = copy_shapes(template, x, y)
        if any(overlaps(r, m) for _, r in shapes for m in macros):
            inside_macro += 1
            continue
        candidates.append([name, swire, template, x, y, shapes, []])
    print(f"rail_vias: {len(plans)} crossings without a via, {inside_macro} of them in or within "
          f"{MACRO_KEEPOUT_UM} um of a macro, {len(candidates)} to check against other nets")

    # Other nets' wires near the candidates
    if candidates and args.rerouted:
        print("rail_vias: other nets' wires not checked: every signal net is routed again after this stage")
    if candidates and not args.rerouted:
        reach = int(max(MARGIN_UM.values()) * dbu)
        zone = (min(r[0] for c in candidates for _, r in c[5]) - reach,
                min(r[1] for c in candidates for _, r in c[5]) - reach,
                max(r[2] for c in candidates for _, r in c[5]) + reach,
                max(r[3] for c in candidates for _, r in c[5]) + reach)
        path = odb.dbWirePath()
        pshape = odb.dbWirePathShape()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            near = candidates
            it = odb.dbWirePathItr()
            it.begin(wire)
            while it.getNextPath(path):
                while it.getNextShape(pshape):
                    layer = pshape.layer
                    if layer is None:
                        continue
                    lname = layer.getName()
                    if lname not in MARGIN_UM:
                        continue
                    s = pshape.shape
                    r = (s.xMin(), s.yMin(), s.xMax(), s.yMax())
                    d = int(MARGIN_UM[lname] * dbu)
                    if not overlaps(r, zone):
                        continue
                    for c in near:
                        for cl, cr in c[5]:
                            if cl == lname and overlaps(r, grow(cr, d)):
                                c[6].append(f"{net.getName()} on {lname}")
                                break

    added = 0
    for name, swire, template, x, y, shapes, hits in candidates:
        where = f"({x / dbu:.3f}, {y / dbu:.3f})"
        if hits:
            print(f"rail_vias: {name} {where}: left out, near {', '.join(sorted(set(hits)))}")
            continue
        print(f"rail_vias: {name} {where}: stack added")
        added += 1
        if args.dry_run:
            continue
        tx, ty, parts = template
        dx, dy = x - tx, y - ty
        for sb in parts:
            kind = sb.getWireShapeType()
            if sb.isVia():
                vx, vy = sb.getViaXY()
                via = sb.getBlockVia() or sb.getTechVia()
                odb.dbSBox_create(swire, via, vx + dx, vy + dy, kind)
            else:
                odb.dbSBox_create(swire, sb.getTechLayer(), sb.xMin() + dx, sb.yMin() + dy,
                                  sb.xMax() + dx, sb.yMax() + dy, kind)
    print(f"rail_vias: {added} via stacks added, {len(candidates) - added} left out near other nets, "
          f"{inside_macro} in or near macros")
    if not args.dry_run:
        odb.write_db(db, args.out)


main()
