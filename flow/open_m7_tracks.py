import argparse
import bisect
import re
import sys


# TECH LEF
def layer_rules(tech_lef, layer):
    text = open(tech_lef).read()
    match = re.search(r"^LAYER\s+%s\b(.*?)^END\s+%s\b" % (layer, layer), text, re.S | re.M)
    if not match:
        sys.exit(f"{tech_lef} has no layer {layer}")
    body = re.sub(r"#.*", "", match.group(1))
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
    spacing = float(re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M).group(1))

    # M7's table has a single run length of 0, which applies at any run length. A table with more is refused
    # rather than read wrongly.
    rows = [(0.0, spacing)]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
    if table:
        if len(table.group(1).split()) != 1:
            sys.exit(f"{layer}'s spacing table has more than one run length")
        rows = [(float(row_width), float(row_spacing))
                for row_width, row_spacing in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(2))]
    return width, rows


# A row applies when the wider shape is wider than the row's width, as OpenROAD reads the table.
def spacing_for(rows, width):
    spacing = rows[0][1]
    for row_width, row_spacing in rows:
        if width > row_width:
            spacing = row_spacing
    return spacing


# SHAPES FROM THE DATABASE
def read_shapes(path):
    die, tracks, shapes, dbu = None, [], [], None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "die":
            die = [int(value) for value in fields[1:5]]
        elif fields[0] == "track":
            tracks.append(int(fields[1]))
        elif fields[0] == "shape":
            shapes.append((fields[1], *[int(value) for value in fields[2:7]], " ".join(fields[7:])))
        else:
            sys.exit(f"{path}: unknown line: {line.strip()}")
    if dbu is None or die is None or not tracks:
        sys.exit(f"{path} lacks the database units, the die or the reserved tracks")
    return dbu, die, sorted(tracks), shapes


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    dbu, die, tracks, shapes = read_shapes(args.shapes)
    width_um, rows = layer_rules(args.tech_lef, args.layer)
    width = round(width_um * dbu)
    half = width // 2
    min_spacing = round(spacing_for(rows, width_um) * dbu)
    die_left, die_bottom, die_right, die_top = die

    # CHANNELS
    # A chip wire on a reserved track keeps the minimum spacing from the strips on either side, so a strip
    # ends exactly at the edge of a block wire on the neighbouring track.
    reach = half + min_spacing
    channels = [(track - reach, track + reach) for track in tracks]
    for (_, right), (left, _) in zip(channels, channels[1:]):
        if left < right:
            sys.exit("reserved tracks closer than two wire spacings")
    edges = [die_left] + [edge for channel in channels for edge in channel] + [die_right]
    strips = [(left, right) for left, right in zip(edges[0::2], edges[1::2]) if right > left]

    # CLOSED STRETCHES
    # A block shape that needs more than the minimum spacing (wide metal, or a net's own spacing rule) keeps the
    # track beside it obstructed along its length plus the extra spacing.
    channel_rights = [right for _, right in channels]
    closed = {}
    near = {}
    for source, left, bottom, right, top, rule_spacing, net in shapes:
        shape_width = min(right - left, top - bottom)
        spacing = max(round(spacing_for(rows, max(shape_width, width) / dbu) * dbu), rule_spacing, min_spacing)
        extra = spacing - min_spacing
        index = bisect.bisect_right(channel_rights, left - extra)
        for index in range(index, len(channels)):
            if channels[index][0] >= right + extra:
                break
            closed.setdefault(index, []).append((max(bottom - extra, die_bottom), min(top + extra, die_top)))
            near.setdefault(source, set()).add(net)
    closed = {index: merge(spans) for index, spans in closed.items()}

    # OBSTRUCTION
    # The strips are wider than the layer's wide-metal threshold, where a chip router would keep the wide
    # spacing from them and lose the track, so they carry the minimum width as their design rule width.
    def microns(value):
        return f"{value / dbu:.3f}".rstrip("0").rstrip(".")

    strip_width = max(right - left for left, right in strips)
    header = f"    LAYER {args.layer} ;"
    if spacing_for(rows, strip_width / dbu) > spacing_for(rows, width_um):
        header = f"    LAYER {args.layer} DESIGNRULEWIDTH {microns(width)} ;"
    lines = [header]
    for left, right in strips:
        lines.append(f"     RECT  {microns(left)} {microns(die_bottom)} {microns(right)} {microns(die_top)} ;")
    for index in sorted(closed):
        channel_left, channel_right = channels[index]
        for low, high in closed[index]:
            lines.append(f"     RECT  {microns(channel_left)} {microns(low)} {microns(channel_right)} {microns(high)} ;")

    text = open(args.lef).read()
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        sys.exit(f"{args.lef} has no OBS section")
    pattern = re.compile(r"^    LAYER %s ;\n(?:     RECT .*\n)+" % args.layer, re.M)
    sections = pattern.findall(obs.group(1))
    if len(sections) != 1:
        sys.exit(f"{args.lef}: expected one {args.layer} obstruction, found {len(sections)}")
    body = pattern.sub(lambda _: "\n".join(lines) + "\n", obs.group(1))
    open(args.lef, "w").write(text[:obs.start(1)] + body + text[obs.end(1):])

    closed_length = sum(high - low for spans in closed.values() for low, high in spans)
    open_tracks = len(tracks) - len(closed)
    print(f"{args.layer}: {len(tracks)} reserved tracks, {open_tracks} open over the whole height, "
          f"{len(closed)} with {sum(len(spans) for spans in closed.values())} closed stretches "
          f"({microns(closed_length)} um); {len(strips)} strips, {header.strip()}")
    print(f"{args.layer}: {len(shapes)} block shapes, nets needing a closed stretch: "
          + ("; ".join(f"{source} {' '.join(sorted(nets))}" for source, nets in sorted(near.items())) or "none"))
    for index in sorted(closed):
        for low, high in closed[index]:
            print(f"{args.layer}: track at x {microns(tracks[index])} closed from y {microns(low)} to {microns(high)}")


if __name__ == "__main__":
    main()
