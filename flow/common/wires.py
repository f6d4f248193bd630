# Wire handling shared by the top's bounded routes (eco_route.py, trunk_route.py)
#
# The detailed router rips up and moves any regular wire in a region it visits, and
# visits every region of the die, so a route of a few nets on the routed top costs
# as much as the full route. These helpers hold nets as special wires, which the
# router treats as fixed, drop what lies far from the nets to route, and copy routed
# wires between databases.

import odb


class Fail(Exception):
    pass


def shapes(wire):
    """Every segment and via of a routed wire, as dbShape objects"""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            yield step.shape


def patches(wire):
    """Patches (RECT) of a wire as (layer, x0, y0, x1, y1), which dbWirePathItr skips.
    A patch's offsets from the last point are the four data words at its opcode,
    read directly, since the decoder's getRect takes references that Python cannot
    pass."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    found = []
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            return found
        if code == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif code == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif code == odb.dbWireDecoder.RECT:
            if point is None:
                raise Fail(f"patch before any point in {wire.getNet().getName()}")
            index = decoder.getJunctionId()
            dx0, dy0, dx1, dy1 = (wire.getData(index + k) for k in range(4))
            found.append((decoder.getLayer(), point[0] + dx0, point[1] + dy0,
                          point[0] + dx1, point[1] + dy1))


def geometry(wire):
    """Sorted shapes and patches of a wire, for comparing copies"""
    found = [(layer.getName(), *box) for layer, *box in patches(wire)]
    for shape in shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            found.append(("via", via.getName(), *shape.getViaXY()))
        else:
            found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                          shape.xMax(), shape.yMax()))
    return sorted(found)


def special_geometry(net):
    """Sorted shapes of a net's special wires, in the form of geometry()"""
    found = []
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                found.append(("via", via.getName(), *box.getViaXY()))
            else:
                found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(),
                              box.xMax(), box.yMax()))
    return sorted(found)


def hold_as_special(net, window=None):
    """Turn a net's wire into special wires, keeping only shapes in the window"""
    wire = net.getWire()
    count = 0
    if wire is not None:
        special = odb.dbSWire.create(net, "ROUTED")
        for shape in shapes(wire):
            if window is not None and not window.covers(shape.xMin(), shape.yMin(),
                                                        shape.xMax(), shape.yMax()):
                continue
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is not None:
                    odb.dbSBox.create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(special, shape.getVia(), x, y, "NONE")
            else:
                odb.dbSBox.create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            count += 1
        for layer, x0, y0, x1, y1 in patches(wire):
            if window is None or window.covers(x0, y0, x1, y1):
                odb.dbSBox.create(special, layer, x0, y0, x1, y1, "NONE")
                count += 1
        odb.dbWire.destroy(wire)
    net.setSpecial()
    return count


class Window:
    """Union of boxes widened by a margin, on a grid of one micron"""

    def __init__(self, block, boxes, margin_um):
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.x0 = die.xMin()
        self.y0 = die.yMin()
        self.columns = (die.xMax() - die.xMin()) // self.dbu + 2
        self.rows = (die.yMax() - die.yMin()) // self.dbu + 2
        margin = int(margin_um * self.dbu)
        marks = [[0] * self.columns for _ in range(self.rows)]
        for x_low, y_low, x_high, y_high in boxes:
            c0, r0, c1, r1 = self._cells(x_low - margin, y_low - margin,
                                         x_high + margin, y_high + margin)
            for row in range(r0, r1 + 1):
                line = marks[row]
                for column in range(c0, c1 + 1):
                    line[column] = 1
        self.share = sum(map(sum, marks)) / float(self.rows * self.columns)
        # sums[r][c]: marked cells in rows below r and columns left of c
        self.sums = [[0] * (self.columns + 1) for _ in range(self.rows + 1)]
        for row in range(self.rows):
            running = 0
            above = self.sums[row]
            here = self.sums[row + 1]
            line = marks[row]
            for column in range(self.columns):
                running += line[column]
                here[column + 1] = above[column + 1] + running

    def _cells(self, x_low, y_low, x_high, y_high):
        return (max(0, (x_low - self.x0) // self.dbu), max(0, (y_low - self.y0) // self.dbu),
                min(self.columns - 1, (x_high - self.x0) // self.dbu),
                min(self.rows - 1, (y_high - self.y0) // self.dbu))

    def covers(self, x_low, y_low, x_high, y_high):
        c0, r0, c1, r1 = self._cells(x_low, y_low, x_high, y_high)
        if c0 > c1 or r0 > r1:
            return False
        s = self.sums
        return s[r1 + 1][c1 + 1] - s[r0][c1 + 1] - s[r1 + 1][c0] + s[r0][c0] > 0


def crop(block, window, keep_insts):
    """Drop cells and supply shapes outside the window; returns their counts"""
    cells = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if inst.getName() in keep_insts or window.covers(box.xMin(), box.yMin(),
                                                          box.xMax(), box.yMax()):
            continue
        odb.dbInst.destroy(inst)
        cells += 1
    boxes = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for special in net.getSWires():
            for box in list(special.getWires()):
                if not window.covers(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    odb.dbSBox.destroy(box)
                    boxes += 1
    return cells, boxes


def copy_wire(source_net, target_net, target_block):
    """Re-encode a routed wire on a net of another database, by names"""
    target_tech = target_block.getDb().getTech()
    source = source_net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    target = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(target)
    junctions = {}
    name = source_net.getName()

    def layer():
        return target_tech.findLayer(decoder.getLayer().getName())

    def rule():
        if decoder.peek() != odb.dbWireDecoder.RULE:
            return None
        decoder.next()
        found = target_block.findNonDefaultRule(decoder.getRule().getNonDefaultRule().getName())
        if found is None:
            raise Fail(f"the rule of {name} is not in the target database")
        return found.getLayerRule(layer())

    def block_via(via):
        found = target_block.findVia(via.getName())
        if found is None:
            found = odb.dbVia.copy(target_block, via)
        if found is None:
            raise Fail(f"via {via.getName()} could not be copied")
        return found

    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code == odb.dbWireDecoder.PATH:
            kind = decoder.getWireType()
            found = rule()
            encoder.newPath(layer(), kind, *([] if found is None else [found]))
        elif code in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            # The detailed router writes every path as a path of its own. A branch
            # from a junction is decoded with the junction's point first, which the
            # encoder writes by itself, so it is refused rather than copied wrongly.
            raise Fail(f"{name} branches from a junction, which the copy does not handle")
        elif code == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif code == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif code == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                raise Fail(f"tech via {decoder.getTechVia().getName()} is not in the target database")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif code == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif code == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            encoder.addRect(*(source.getData(index + k) for k in range(4)))
        elif code == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = target_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif code == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise Fail(f"opcode {code} in {name} is not handled")
    encoder.end()
    if geometry(target) != geometry(source):
        raise Fail(f"the copied wires of {name} differ from the source's")
    return target


def read_guides(path, wanted):
    """Guide boxes of the wanted nets from a write_guides file: {net: [(x0, y0, x1, y1, layer)]}"""
    found = {}
    name = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if name is None:
                name = text
                continue
            if text == ")":
                name = None
                continue
            fields = text.split()
            if name in wanted and len(fields) == 5:
                found.setdefault(name, []).append((*map(int, fields[:4]), fields[4]))
    return found


def write_guides(path, guides):
    with open(path, "w") as sink:
        for name, boxes in guides.items():
            sink.write(f"{name}\n(\n")
            for x0, y0, x1, y1, layer in boxes:
                sink.write(f"{x0} {y0} {x1} {y1} {layer}\n")
            sink.write(")\n")


def check_boxes(block, guides, slice_um=40.0, margin_um=2.0):
    """Boxes for the router's rule check around the routed nets' guides

    The die is cut into columns slice_um wide; each column's box holds the guides in
    it, widened by margin_um, and reaches margin_um into its neighbours, so that a
    fault on a column's edge lies inside a box. Columns without a guide get none. The
    checker's memory grows with a box's area (about 1.6 GB and 2 GB for every
    1,000 um2 on the top), so a column is the unit of one check. Returns (x0, y0, x1, y1) in database
    units, clipped to the die."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(slice_um * dbu)
    margin = int(margin_um * dbu)
    columns = {}
    last = (die.xMax() - die.xMin() - 1) // width
    for boxes in guides.values():
        for x0, y0, x1, y1, *_ in boxes:
            x0, x1 = max(die.xMin(), x0 - margin), min(die.xMax(), x1 + margin)
            y0, y1 = max(die.yMin(), y0 - margin), min(die.yMax(), y1 + margin)
            for index in range((x0 - die.xMin()) // width, min(last, (x1 - die.xMin()) // width) + 1):
                left = die.xMin() + index * width
                low, high = max(x0, left - margin), min(x1, left + width + margin)
                if low > high:
                    continue
                box = columns.get(index)
                columns[index] = (low, y0, high, y1) if box is None else (
                    min(box[0], low), min(box[1], y0), max(box[2], high), max(box[3], y1))
    return [columns[index] for index in sorted(columns)]


def read_markers(path):
    """Markers of a detailed-router report (detailed_route -output_drc, check_drc):
    [(type, layer, (x0, y0, x1, y1) in um, (net names))]. A marker that is not in the
    report's three-line form stops the reading."""
    found = []
    marker = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                if marker is not None:
                    raise Fail(f"{path}:{number}: marker without a box")
                marker = [text.split(":", 1)[1].strip(), ()]
            elif text.startswith("srcs:") and marker is not None:
                # Names as the database holds them, escapes included
                marker[1] = tuple(sorted(source_name[4:] for source_name in text.split()[1:]
                                         if source_name.startswith("net:")))
            elif text.startswith("bbox =") and marker is not None:
                fields = text.replace("(", " ").replace(")", " ").replace(",", " ").split()
                # bbox = x0 y0 - x1 y1 on Layer NAME
                if len(fields) != 10 or fields[4] != "-" or fields[7:9] != ["on", "Layer"]:
                    raise Fail(f"{path}:{number}: box not understood: {text}")
                box = tuple(round(float(value), 4) for value in (fields[2], fields[3], fields[5], fields[6]))
                found.append((marker[0], fields[9], box, marker[1]))
                marker = None
            else:
                raise Fail(f"{path}:{number}: line not understood: {text}")
    if marker is not None:
        raise Fail(f"{path}: last marker without a box")
    return found


def new_markers(changed, base):
    """Markers of the changed database at a place, layer and type where the base
    database has none (both checked on the same boxes)"""
    known = {(kind, layer, box) for kind, layer, box, _ in base}
    seen = set()
    found = []
    for marker in changed:
        key = marker[:3]
        if key in known or key in seen:
            continue
        seen.add(key)
        found.append(marker)
    return found
