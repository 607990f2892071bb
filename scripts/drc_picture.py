# ============================================================================
# drc_picture.py
# Places of routing violations over the floorplan
# ============================================================================

import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from placement_picture import png  # noqa: E402

VIOLATION = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs: (.*)$")
BOX = re.compile(r"^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)")

EDGE_UM = 1.5


def read_report(path):
    violations = []
    kind = None
    sources = ""
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        match = VIOLATION.match(line)
        if match:
            kind = match.group(1)
            sources = ""
            continue
        match = SOURCES.match(line)
        if match:
            sources = match.group(1)
            continue
        match = BOX.match(line)
        if match and kind is not None:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            violations.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2, sources))
            kind = None
            continue
        raise SystemExit(f"drc_picture: line {number} of {path} not understood: {line}")
    return violations


def read_dump(path, dbu):
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows or rows[0][0] != "die":
        raise SystemExit(f"drc_picture: {path} does not start with the die")
    die = [int(value) / dbu for value in rows[0][2:]]
    macros = []
    for name, master, *box in rows[1:]:
        if master == "dfe_tile" or master.startswith("fakeram"):
            macros.append((master, [int(value) / dbu for value in box]))
    if not macros:
        raise SystemExit(f"drc_picture: {path} holds no tile or SRAM")
    return die, macros


def spine_band(macros):
    # Widest horizontal gap between tile rows
    edges = sorted({(box[1], box[3]) for master, box in macros if master == "dfe_tile"})
    best = (0.0, 0.0)
    for (low, high), (next_low, _) in zip(edges, edges[1:]):
        if next_low - high > best[1] - best[0]:
            best = (high, next_low)
    return best


def place_of(x, y, macros, spine):
    for master, (x0, y0, x1, y1) in macros:
        inside = x0 <= x <= x1 and y0 <= y <= y1
        near = x0 - EDGE_UM <= x <= x1 + EDGE_UM and y0 - EDGE_UM <= y <= y1 + EDGE_UM
        at_edge = near and not (x0 + EDGE_UM < x < x1 - EDGE_UM and y0 + EDGE_UM < y < y1 - EDGE_UM)
        kind = "tile" if master == "dfe_tile" else "SRAM"
        if at_edge:
            return f"{kind} edge"
        if inside:
            return f"over {kind}"
    if spine[0] <= y <= spine[1]:
        return "spine"
    return "channels and bands"


def main(report, dump, output, dbu=1000, pixels_wide=1000):
    violations = read_report(report)
    die, macros = read_dump(dump, dbu)
    spine = spine_band(macros)

    by_layer = collections.Counter((layer, kind) for kind, layer, *_ in violations)
    by_place = collections.Counter(place_of(x, y, macros, spine) for _, _, x, y, _ in violations)
    supply = sum(1 for *_, sources in violations if re.search(r"net:(VDD|VSS)\b", sources))

    print(f"violations: {len(violations)}")
    print(f"with a supply net: {supply}")
    print("by place:")
    for place, count in by_place.most_common():
        print(f"  {place:20s} {count:7d}")
    print("by layer and type:")
    for (layer, kind), count in sorted(by_layer.items(), key=lambda item: -item[1])[:20]:
        print(f"  {layer:4s} {kind:24s} {count:7d}")

    # Picture: macros grey, violations red, denser bins darker
    scale = pixels_wide / (die[2] - die[0])
    width = pixels_wide + 2
    height = int((die[3] - die[1]) * scale) + 2
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(box, colour):
        left = int((box[0] - die[0]) * scale) + 1
        right = max(int((box[2] - die[0]) * scale) + 1, left + 1)
        top = height - 1 - int((box[3] - die[1]) * scale)
        bottom = max(height - 1 - int((box[1] - die[1]) * scale), top + 1)
        for row in range(max(top, 0), min(bottom, height)):
            for column in range(max(left, 0), min(right, width)):
                index = 3 * (row * width + column)
                pixels[index:index + 3] = bytes(colour)

    for master, box in macros:
        fill(box, (215, 215, 215) if master == "dfe_tile" else (170, 170, 210))
    fill((die[0], spine[0], die[2], spine[0] + 0.3), (120, 120, 120))
    fill((die[0], spine[1] - 0.3, die[2], spine[1]), (120, 120, 120))

    bins = collections.Counter()
    for _, _, x, y, _ in violations:
        bins[(int((x - die[0]) * scale / 3), int((y - die[1]) * scale / 3))] += 1
    peak = max(bins.values()) if bins else 1
    for (column, row), count in bins.items():
        shade = int(200 * (1 - min(1.0, count / max(peak * 0.5, 1))))
        x = die[0] + column * 3 / scale
        y = die[1] + row * 3 / scale
        fill((x, y, x + 3 / scale, y + 3 / scale), (230, shade, shade))

    with open(output, "wb") as file:
        file.write(png(width, height, pixels))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: drc_picture.py DRC_REPORT PLACEMENT_DUMP OUTPUT.png")
    main(*sys.argv[1:])
