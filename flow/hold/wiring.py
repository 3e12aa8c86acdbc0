#!/usr/bin/env python3
import argparse
import json
import re
import sys

sys.setrecursionlimit(10000)

ORIENTATIONS = ("N", "S", "FN", "FS")


# LEF
def read_lefs(paths):
    widths = {}
    macros = {}
    vias = {}
    for path in paths:
        via = None
        layer = None
        routing = False
        macro = None
        pin = None
        pin_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if macro is None and words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                layer = words[1]
            elif via and words[0] == "RECT":
                vias[via].append((layer, [round(float(value) * 1000) for value in words[1:5]]))
            elif via and words[0] == "END":
                via = None
                layer = None
            elif macro is None and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                routing = False
            elif macro is None and words[0] == "TYPE" and layer:
                routing = words[1] == "ROUTING"
            elif macro is None and words[0] == "WIDTH" and routing and layer not in widths and \
                    len(words) >= 3 and words[2] == ";":
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0, 0), "pins": {}}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = []
            elif macro and pin and words[0] == "LAYER":
                pin_layer = words[1]
            elif macro and pin and words[0] == "RECT" and pin_layer:
                box = [round(float(value) * 1000) for value in words[1:5]]
                macros[macro]["pins"][pin].append((pin_layer, box))
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                    pin_layer = None
                elif words[1] == macro:
                    macro = None
    return widths, macros, vias


# DEF
def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"wiring: no {name} section")
    return start, end


def net_entries(text, name="NETS"):
    start, end = section(text, name)
    return {match.group(1): match.group(0) for match in
            re.finditer(r"^\s*- (\S+).*?;\s*$", text[start.end():end.start()], re.M | re.S)}


def components(text):
    start, end = section(text, "COMPONENTS")
    result = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start.end():end.start()], re.M):
        result[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return result


def rule_widths(text):
    result = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if block:
        for rule, body in re.findall(r"- (\S+)\s*\n(.*?)(?=^\s*- |\Z)", block.group(1), re.M | re.S):
            result[rule] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return result


def split_entry(entry):
    """Header with the pins and attributes, and the routing statements"""
    body = entry.strip().rstrip(";")
    header, _, routing = body.partition("+ ROUTED")
    routing, _, attributes = routing.partition("+ ")
    if attributes:
        header = header.rstrip() + " + " + attributes.strip()
    statements = [statement.strip() for statement in re.split(r"\bNEW\b", routing) if statement.strip()]
    return header.rstrip(), statements


def pins_of(header):
    return re.findall(r"\( (\S+) (\S+) \)", header.split("+")[0])


def join_entry(header, statements):
    if not statements:
        return header + " ;\n"
    lines = [header, "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    return "\n".join(lines) + " ;\n"


# SHAPES
class Shapes:
    """Boxes of a net's routing statements, each on a layer, and the points of its vias"""

    def __init__(self, widths, rule, vias):
        self.widths = widths
        self.rule = rule
        self.vias = vias

    def statement(self, text):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", text)
        layer = tokens.pop(0)
        width = self.rule.get(layer, self.widths[layer])
        if tokens and tokens[0] == "TAPER":
            tokens.pop(0)
            width = self.widths[layer]
        points = []
        boxes = []
        x = y = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = int(values[0]) if values[0] != "*" else x
                y = int(values[1]) if values[1] != "*" else y
                points.append((x, y, int(values[2]) if len(values) > 2 else width // 2))
            elif token == "RECT":
                offsets = [int(value) for value in tokens[index + 1].strip("()").split()]
                boxes.append((layer, [x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]]))
                index += 1
            elif token in self.vias:
                for via_layer, (x1, y1, x2, y2) in self.vias[token]:
                    boxes.append((via_layer, [x + x1, y + y1, x + x2, y + y2]))
            else:
                return None
            index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            if y1 == y2:
                boxes.append((layer, [min(x1, x2) - e1, y1 - half, max(x1, x2) + e2, y1 + half]))
            else:
                boxes.append((layer, [x1 - half, min(y1, y2) - e1, x1 + half, max(y1, y2) + e2]))
        return boxes


def touch(first, second):
    return any(layer_a == layer_b and a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]
               for layer_a, a in first for layer_b, b in second)


def pin_boxes(component, pin, placed, macros):
    master, x, y, orientation = placed[component]
    if orientation not in ORIENTATIONS or master not in macros:
        return None
    width, height = macros[master]["size"]
    boxes = []
    for layer, (x1, y1, x2, y2) in macros[master]["pins"].get(pin, []):
        if orientation in ("S", "FN"):
            x1, x2 = width - x2, width - x1
        if orientation in ("S", "FS"):
            y1, y2 = height - y2, height - y1
        boxes.append((layer, [x + x1, y + y1, x + x2, y + y2]))
    return boxes


def blocks(graph):
    """Biconnected components of an undirected graph (node -> set of nodes), as node sets"""
    order = {}
    low = {}
    stack = []
    result = []

    def visit(node, parent):
        order[node] = low[node] = len(order)
        for other in graph[node]:
            if other == parent:
                continue
            if other not in order:
                stack.append((node, other))
                visit(other, node)
                low[node] = min(low[node], low[other])
                if low[other] >= order[node]:
                    block = set()
                    while True:
                        edge = stack.pop()
                        block.update(edge)
                        if edge == (node, other):
                            break
                    result.append(block)
            elif order[other] < order[node]:
                stack.append((node, other))
                low[node] = min(low[node], order[other])

    for node in graph:
        if node not in order:
            visit(node, None)
            if not graph[node]:
                result.append({node})
    return result


def trim(statements, kept, removed, shapes):
    """The statements that join the kept pins once every branch that served only the removed pins is gone, or None
    when they do not stay joined without a removed pin"""
    boxes = [shapes.statement(statement) for statement in statements]
    if any(box is None for box in boxes) or len(kept) < 2:
        return None
    nodes = [index for index, box in enumerate(boxes) if not any(touch(box, pin) for pin in removed)]
    graph = {node: set() for node in nodes}
    for index in nodes:
        for other in nodes:
            if other > index and touch(boxes[index], boxes[other]):
                graph[index].add(other)
                graph[other].add(index)
    terminals = set()
    for number, pin in enumerate(kept):
        terminal = ("pin", number)
        terminals.add(terminal)
        graph[terminal] = {index for index in nodes if touch(boxes[index], pin)}
        for index in graph[terminal]:
            graph[index].add(terminal)

    # Only what the pins reach
    reached = {("pin", 0)}
    frontier = [("pin", 0)]
    while frontier:
        for other in graph[frontier.pop()]:
            if other not in reached:
                reached.add(other)
                frontier.append(other)
    if not terminals <= reached:
        return None
    graph = {node: links & reached for node, links in graph.items() if node in reached}

    # Leaf blocks of the block and cut-vertex tree that hold no pin served only the removed pins
    while True:
        parts = blocks(graph)
        counts = {}
        for part in parts:
            for node in part:
                counts[node] = counts.get(node, 0) + 1
        cuts = {node for node, count in counts.items() if count > 1}
        dropped = False
        for part in parts:
            attachments = part & cuts
            if len(parts) > 1 and len(attachments) <= 1 and not (part - attachments) & terminals:
                for node in part - attachments:
                    for other in graph.pop(node):
                        if other in graph:
                            graph[other].discard(node)
                dropped = True
                break
        if not dropped:
            break
    kept_nodes = sorted(node for node in graph if isinstance(node, int))
    dropped = set(range(len(statements))) - set(kept_nodes)

    # A via that the dropped wires leave with nothing on one of its layers goes too
    while True:
        open_vias = []
        for index in kept_nodes:
            tokens = statements[index].split()
            if tokens[-1] not in shapes.vias or not any(touch(boxes[index], boxes[other]) for other in dropped):
                continue
            layers = {layer for layer, box in shapes.vias[tokens[-1]] if layer.startswith("M")}
            for layer in layers:
                own = [(layer_name, box) for layer_name, box in boxes[index] if layer_name == layer]
                if not any(touch(own, boxes[other]) for other in kept_nodes if other != index) and \
                        not any(touch(own, pin) for pin in kept):
                    open_vias.append(index)
                    break
        if not open_vias:
            break
        kept_nodes = [index for index in kept_nodes if index not in open_vias]
        dropped.update(open_vias)
    result = []
    for index in kept_nodes:
        statement = statements[index]
        if any(touch(boxes[index], boxes[other]) for other in dropped):
            others = [statements[other] for other in kept_nodes if other != index]
            statement = clip(statement, others, shapes, [pin for pin in kept if touch(boxes[index], pin)])
        if statement is not None:
            result.append(statement)
    return result


def path(statement):
    """Layer and end points of a straight wire, or None"""
    match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement)
    if not match:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    return layer, x1, y1, x1 if x2 == "*" else int(x2), y1 if y2 == "*" else int(y2)


def clip(statement, others, shapes, pins):
    """A straight wire whose open ends are cut back to the last via or wire on it"""
    wire = path(statement)
    if wire is None or pins:
        return statement
    layer, x1, y1, x2, y2 = wire
    horizontal = y1 == y2
    low, high = sorted((x1, x2) if horizontal else (y1, y2))
    line = y1 if horizontal else x1
    attached = set()
    for other in others:
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", other)
        if tokens[-1] in shapes.vias:
            x, y = (int(value) for value in tokens[1].strip("()").split()[:2])
            if any(via_layer == layer for via_layer, box in shapes.vias[tokens[-1]]):
                if (y if horizontal else x) == line and low <= (x if horizontal else y) <= high:
                    attached.add(x if horizontal else y)
            continue
        other_wire = path(other)
        if other_wire is None or other_wire[0] != layer:
            continue
        _, ox1, oy1, ox2, oy2 = other_wire
        for ox, oy in ((ox1, oy1), (ox2, oy2)):
            if (oy if horizontal else ox) == line and low <= (ox if horizontal else oy) <= high:
                attached.add(ox if horizontal else oy)
        if (oy1 == oy2) != horizontal:
            across = ox1 if horizontal else oy1
            span = sorted((oy1, oy2) if horizontal else (ox1, ox2))
            if low <= across <= high and span[0] <= line <= span[1]:
                attached.add(across)
    if not attached:
        return statement
    new_low, new_high = min(attached), max(attached)
    if new_low == new_high:
        return None
    if (new_low, new_high) == (low, high):
        return statement
    if horizontal:
        return f"{layer} ( {new_low} {y1} ) ( {new_high} * )"
    return f"{layer} ( {x1} {new_low} ) ( * {new_high} )"


def centre(boxes):
    layer, box = boxes[0]
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


# HELD WIRING
def special(entry, shapes):
    header, statements = split_entry(entry)
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
    paths = []
    rects = []
    for statement in statements:
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", statement)
        layer = tokens.pop(0)
        width = shapes.rule.get(layer, shapes.widths[layer])
        if tokens and tokens[0] == "TAPER":
            tokens.pop(0)
            width = shapes.widths[layer]
        points = []
        x = y = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = int(values[0]) if values[0] != "*" else x
                y = int(values[1]) if values[1] != "*" else y
                points.append(f"( {x} {y} {values[2] if len(values) > 2 else width // 2} )")
            elif token == "RECT":
                offsets = [int(value) for value in tokens[index + 1].strip("()").split()]
                rects.append(f"+ RECT {layer} ( {x + offsets[0]} {y + offsets[1]} ) ( {x + offsets[2]} {y + offsets[3]} )")
                index += 1
            else:
                paths.append(f"{layer} 0 ( {x} {y} ) {token}")
            index += 1
        if len(points) >= 2:
            paths.append(f"{layer} {width} " + " ".join(points))
    if not paths and not rects:
        return None
    lines = [header]
    for number, path in enumerate(paths):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + path)
    lines.extend("      " + rect for rect in rects)
    return "\n".join(lines) + " ;\n"


def prepare(arguments):
    start_text = open(arguments.start).read()
    text = open(arguments.patched).read()
    changed = open(arguments.changed).read().split()
    widths, macros, vias = read_lefs(arguments.lef)
    rules = rule_widths(text)
    placed = components(text)
    before = net_entries(start_text)
    after = net_entries(text)

    plan = {}
    routed = []
    for name in changed:
        header, statements = split_entry(after[name])
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        shapes = Shapes(widths, rules.get(rule.group(1), {}) if rule else {}, vias)
        pins = pins_of(header)
        old_pins = pins_of(split_entry(before[name])[0]) if name in before else []
        kept = [pin for pin in pins if pin in old_pins]
        removed = [pin for pin in old_pins if pin not in pins]
        gained = [pin for pin in pins if pin not in old_pins]
        kept_boxes = [pin_boxes(*pin, placed, macros) for pin in kept]
        removed_boxes = [pin_boxes(*pin, placed, macros) for pin in removed]
        kept_wiring = None
        if kept and statements and all(kept_boxes) and all(removed_boxes):
            kept_wiring = trim(statements, kept_boxes, removed_boxes, shapes)
        if kept_wiring is None or not kept:
            plan[name] = {"mode": "whole", "kept": []}
            routed.append(header + " ;\n")
            continue

        # A net that gains pins goes to the router with its kept wiring, which it keeps and extends
        if gained:
            routed.append(join_entry(header, kept_wiring))
        plan[name] = {"mode": "extended" if gained else "trimmed", "kept": kept_wiring,
                      "removed": len(statements) - len(kept_wiring)}

    # Held: every other routed net, and the kept wiring of the trimmed nets
    start, end = section(text, "NETS")
    kept_nets = []
    held = []
    for name, entry in net_entries(text).items():
        if name in plan:
            if plan[name]["mode"] == "trimmed":
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
                shapes = Shapes(widths, rules.get(rule.group(1), {}) if rule else {}, vias)
                header, _ = split_entry(entry)
                held.append(special(join_entry(header, plan[name]["kept"]), shapes))
            continue
        if "+ ROUTED" not in entry:
            kept_nets.append(entry.rstrip() + "\n")
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        wiring = special(entry, Shapes(widths, rules.get(rule.group(1), {}) if rule else {}, vias))
        (held if wiring else kept_nets).append(wiring if wiring else entry.rstrip() + "\n")
    nets = kept_nets + routed
    text = text[:start.start()] + f"NETS {len(nets)} ;\n" + "".join(nets) + text[end.start():]
    start, end = section(text, "SPECIALNETS")
    count = int(text[start.start():start.end()].split()[1])
    text = text[:start.start()] + f"SPECIALNETS {count + len(held)} ;\n" + text[start.end():end.start()] + \
        "".join(held) + text[end.start():]
    open(arguments.output, "w").write(text)
    json.dump(plan, open(arguments.plan, "w"), indent=1)
    for mode in ("whole", "extended", "trimmed"):
        names = sorted(name for name in plan if plan[name]["mode"] == mode)
        print(f"wiring: {len(names)} nets {mode}")
    for name in sorted(plan):
        if plan[name]["mode"] != "whole":
            print(f"wiring: {name} {plan[name]['mode']}, keeps {len(plan[name]['kept'])} statements, "
                  f"drops {plan[name]['removed']}")


def splice(arguments):
    text = open(arguments.patched).read()
    plan = json.load(open(arguments.plan))
    routed = net_entries(open(arguments.routed).read())
    start, end = section(text, "NETS")
    result = []
    for name, entry in net_entries(text).items():
        if name not in plan:
            result.append(entry.rstrip() + "\n")
            continue
        header, _ = split_entry(entry)
        if plan[name]["mode"] == "trimmed":
            statements = plan[name]["kept"]
        elif name in routed and "+ ROUTED" in routed[name]:
            statements = split_entry(routed[name])[1]
            moved = [statement for statement in plan[name]["kept"] if statement not in statements]
            if moved:
                print(f"wiring: {name} lost {len(moved)} of its {len(plan[name]['kept'])} kept statements")
        else:
            sys.exit(f"wiring: {name} was not routed")
        result.append(join_entry(header, statements))
    text = text[:start.start()] + f"NETS {len(result)} ;\n" + "".join(result) + text[end.start():]
    open(arguments.output, "w").write(text)
    print(f"wiring: {len(plan)} changed nets spliced into {len(result)} nets")


def compare(arguments):
    """Nets whose wiring differs between two DEFs, with the layers and wire length that changed"""
    before = net_entries(open(arguments.before).read())
    after = net_entries(open(arguments.after).read())
    layers = {}
    nets = 0
    for name in sorted(set(before) | set(after)):
        old = split_entry(before[name])[1] if name in before else []
        new = split_entry(after[name])[1] if name in after else []
        removed = [statement for statement in old if statement not in new]
        added = [statement for statement in new if statement not in old]
        if not removed and not added:
            continue
        nets += 1
        length = 0
        for sign, statements in ((-1, removed), (1, added)):
            for statement in statements:
                tokens = statement.split()
                wire = path(statement)
                if wire:
                    layer = wire[0]
                    extent = abs(wire[3] - wire[1]) + abs(wire[4] - wire[2])
                    entry = layers.setdefault(layer, [0, 0, 0, 0])
                    entry[0 if sign < 0 else 1] += 1
                    entry[2 if sign < 0 else 3] += extent
                    length += sign * extent
                elif tokens[-1].startswith("VIA"):
                    entry = layers.setdefault(tokens[-1], [0, 0, 0, 0])
                    entry[0 if sign < 0 else 1] += 1
                else:
                    entry = layers.setdefault(tokens[0], [0, 0, 0, 0])
                    entry[0 if sign < 0 else 1] += 1
        print(f"net {name} removed {len(removed)} added {len(added)} length {length / 1000:+.2f} um")
    for layer in sorted(layers):
        removed, added, removed_length, added_length = layers[layer]
        print(f"layer {layer} removed {removed} added {added} wire removed {removed_length / 1000:.2f} um "
              f"added {added_length / 1000:.2f} um")
    print(f"wiring: {nets} nets differ, layers changed: {' '.join(sorted(layers))}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--start", required=True)
    prepare_parser.add_argument("--patched", required=True)
    prepare_parser.add_argument("--changed", required=True)
    prepare_parser.add_argument("--lef", nargs="+", required=True)
    prepare_parser.add_argument("--output", required=True)
    prepare_parser.add_argument("--plan", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--plan", required=True)
    splice_parser.add_argument("--output", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("before")
    compare_parser.add_argument("after")
    arguments = parser.parse_args()
    {"prepare": prepare, "splice": splice, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
