# ------------------------------------------------------------------
#  held_wires.py    held wiring shapes and pin reach from a DEF
# ------------------------------------------------------------------
#
# Shared by eco/route_held.py and eco/stall_eco.py. A held Metal2 or
# Metal3 wire that passes within a via pad and a spacing of a pin's
# Metal1 shape leaves the router no access there.

BUCKET = 10000
KEEP_OUT = {"Metal2": (100 + 210, 145 + 210), "Metal3": (145 + 210, 100 + 210)}


def find_via(block, db_tech, name):
    via = block.findVia(name)
    if via is None:
        via = db_tech.findVia(name)
    if via is None:
        raise ValueError(f"via {name} not found")
    return via


def piece_shapes(block, db_tech, piece, path_items):
    """Rectangles (layer, x1, y1, x2, y2, direction) and vias (via, x, y)
    of one DEF path. Every point of a regular wire is extended by half
    the layer's width unless it gives its own extension."""
    layer_name, items = path_items(piece)
    layer = db_tech.findLayer(layer_name)
    if layer is None:
        raise ValueError(f"layer {layer_name} not found")
    shapes = []
    point = None
    for item in items:
        if item[0] == "point":
            _, x, y, ext = item
            ext = layer.getWidth() // 2 if ext is None else ext
            if point is not None and (x, y) != point[:2]:
                (x1, y1, ext1), (x2, y2, ext2) = sorted([point, (x, y, ext)])
                half = layer.getWidth() // 2
                if y1 == y2:
                    shapes.append((layer, x1 - ext1, y1 - half, x2 + ext2, y1 + half, "HORIZONTAL"))
                elif x1 == x2:
                    shapes.append((layer, x1 - half, y1 - ext1, x1 + half, y2 + ext2, "VERTICAL"))
                else:
                    raise ValueError(f"diagonal wire on {layer.getName()}")
            point = (x, y, ext)
        elif item[0] == "rect":
            dx1, dy1, dx2, dy2 = item[1:]
            shapes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2, None))
        else:
            via = find_via(block, db_tech, item[1])
            shapes.append((via, point[0], point[1]))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            point = (point[0], point[1], layer.getWidth() // 2)
    return shapes


class HeldIndex:
    """Held shapes on Metal2 and Metal3 in buckets, each with its net."""

    def __init__(self):
        self.buckets = {name: {} for name in KEEP_OUT}

    def add_box(self, layer_name, box, net=None):
        if layer_name not in self.buckets:
            return
        buckets = self.buckets[layer_name]
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                buckets.setdefault((bx, by), []).append((box, net))

    def add_shapes(self, shapes, net=None):
        for shape in shapes:
            if len(shape) == 3:
                via, x, y = shape
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None:
                        self.add_box(layer.getName(),
                                     (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), net)
            else:
                self.add_box(shape[0].getName(), shape[1:5], net)

    def nets_over(self, layer_name, box, skip=()):
        found = set()
        buckets = self.buckets[layer_name]
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                for other, net in buckets.get((bx, by), ()):
                    if net in skip:
                        continue
                    if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                        found.add(net)
        return found

    def overlap(self, layer_name, box):
        return bool(self.nets_over(layer_name, box))

    def pin_blockers(self, shapes, skip=()):
        """Nets whose held wires come within a via pad and a spacing of
        any shape of one pin, since the router may take any of them."""
        found = set()
        for box in shapes:
            for layer, (dx, dy) in KEEP_OUT.items():
                found |= self.nets_over(layer, (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy), skip)
        return found


def pin_boxes(master, orient, x, y, names=False):
    """Metal1 shapes of each signal pin of a master placed at x, y."""
    height = master.getHeight()
    boxes = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            pin = [b for b in mpin.getGeometry() if b.getTechLayer() and b.getTechLayer().getName() == "Metal1"]
            if orient == "MX":
                pin = [(x + b.xMin(), y + height - b.yMax(), x + b.xMax(), y + height - b.yMin()) for b in pin]
            else:
                pin = [(x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax()) for b in pin]
            boxes.append((mterm.getName(), pin) if names else pin)
    return boxes
