"""Combined static IR-drop map per rail: the tile's drop added to the top's under every tile copy."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy

RAILS = ("VDD", "VSS")
PIXELS_PER_UM = 2


class MapError(Exception):
    pass


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise MapError(f"no {path}")
    figures = {}
    for line in path.read_text().splitlines():
        try:
            name, value = line.split()
            figures[name] = float(value)
        except ValueError:
            raise MapError(f"{path}: unreadable line {line!r}")
    for name in ("supply_v", "power_w", "own_power_w", "tiles"):
        if name not in figures:
            raise MapError(f"{path} has no {name}")
    return figures


def read_copies(folder):
    """Power (W) of each tile copy in the top's own virus run."""
    path = folder / "copies.txt"
    if not path.is_file():
        raise MapError(f"no {path}")
    copies = {}
    for line in path.read_text().splitlines():
        try:
            name, value = line.split()
            power = float(value)
        except ValueError:
            raise MapError(f"{path}: unreadable line {line!r}")
        if not power > 0 or name in copies:
            raise MapError(f"{path}: unreadable line {line!r}")
        copies[name] = power
    if not copies:
        raise MapError(f"{path} is empty")
    return copies


def read_voltages(folder, rail, supply):
    """Instance names, locations (um) and drops (V) from the solver's voltage file."""
    path = folder / f"{rail}.voltage.csv"
    if not path.is_file():
        raise MapError(f"no {path}")
    names, points, drops = [], [], []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise MapError(f"{path}: unreadable row {row}")
            names.append(row["Instance"].replace("\\", ""))
            points.append((x, y))
            drops.append(supply - volts if rail == "VDD" else volts)
    if not names:
        raise MapError(f"{path} has no instance")
    drops = numpy.array(drops)
    if not numpy.all(numpy.isfinite(drops)):
        raise MapError(f"{path} holds a voltage that is not a number")
    return names, numpy.array(points), drops


def read_heatmap(path):
    """Bin centres (um) and drops (V) of the solver's map of one layer."""
    if not path.is_file():
        raise MapError(f"no {path}")
    points, drops = [], []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                drop = float(row["value (mV)"]) * 1e-3
            except (KeyError, TypeError, ValueError):
                raise MapError(f"{path}: unreadable row {row}")
            points.append(((x0 + x1) / 2, (y0 + y1) / 2))
            drops.append(drop)
    if not points:
        raise MapError(f"{path} is empty")
    return numpy.array(points), numpy.array(drops)


def read_layout(folder, copies=True):
    path = folder / "layout.txt"
    if not path.is_file():
        raise MapError(f"no {path}")
    outline, tiles = None, []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "outline":
            values = [float(word) for word in words[1:]]
            outline = list(zip(values[0::2], values[1::2]))
        elif words[0] == "tile":
            tiles.append((words[1], words[2], *(float(word) for word in words[3:7])))
    if not outline or len(outline) < 3:
        raise MapError(f"{path} has no outline")
    if copies and not tiles:
        raise MapError(f"{path} has no tile copy")
    return outline, tiles


def place(points, orient, box, size):
    """Tile coordinates to the top's, for the orientations that a copy may take."""
    x, y = points[:, 0], points[:, 1]
    width, height = size
    left, bottom = box[0], box[1]
    if orient == "R0":
        return numpy.column_stack((left + x, bottom + y))
    if orient == "MX":
        return numpy.column_stack((left + x, bottom + height - y))
    if orient == "MY":
        return numpy.column_stack((left + width - x, bottom + y))
    if orient == "R180":
        return numpy.column_stack((left + width - x, bottom + height - y))
    raise MapError(f"a tile copy in orientation {orient} is not handled")


def nearest(points, grid_points, grid_values):
    """Value of the nearest grid point to each point."""
    found = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distance = ((chunk[:, None, :] - grid_points[None, :, :]) ** 2).sum(axis=2)
        found[start:start + 4096] = grid_values[distance.argmin(axis=1)]
    return found


def combine(tile_folder, top_folder, rail):
    """Every instance of the block with its drop (V) at the analysed power: the top's own
    cells with the top's drop, each tile cell with its own drop plus the top's drop at the
    nearest point of the top's M7 straps, which feed the tile's supply pins."""
    tile = read_summary(tile_folder)
    top = read_summary(top_folder)
    if tile["supply_v"] != top["supply_v"]:
        raise MapError("the levels were analysed at different supplies")
    supply = top["supply_v"]
    outline, tiles = read_layout(top_folder)
    tile_outline, _ = read_layout(tile_folder, copies=False)
    tile_left, tile_bottom = min(x for x, _ in tile_outline), min(y for _, y in tile_outline)
    size = (max(x for x, _ in tile_outline) - tile_left, max(y for _, y in tile_outline) - tile_bottom)
    tile_names, tile_points, tile_drops = read_voltages(tile_folder, rail, supply)
    tile_points = tile_points - (tile_left, tile_bottom)
    top_names, top_points, top_drops = read_voltages(top_folder, rail, supply)
    pin_points, pin_drops = read_heatmap(top_folder / f"{rail}.M7.csv")

    copies = {name for name, *_ in tiles}
    own = numpy.array([name not in copies for name in top_names])
    names = [name for name, keep in zip(top_names, own) if keep]
    points = [top_points[own]]
    drops = [top_drops[own]]
    under = {}
    for name, orient, *box in tiles:
        if abs(box[2] - box[0] - size[0]) > 0.01 or abs(box[3] - box[1] - size[1]) > 0.01:
            raise MapError(f"{name} is {box[2] - box[0]:.3f} by {box[3] - box[1]:.3f} um in the top, "
                           f"and the tile's layout is {size[0]:.3f} by {size[1]:.3f}")
        inside = ((pin_points[:, 0] >= box[0]) & (pin_points[:, 0] <= box[2])
                  & (pin_points[:, 1] >= box[1]) & (pin_points[:, 1] <= box[3]))
        if not inside.any():
            raise MapError(f"the top's map of {rail} on M7 has no point over {name}")
        placed = place(tile_points, orient, box, size)
        feed = nearest(placed, pin_points[inside], pin_drops[inside])
        under[name] = pin_drops[inside].max()
        names += [f"{name}/{cell}" for cell in tile_names]
        points.append(placed)
        drops.append(tile_drops + feed)
    return {
        "supply": supply, "outline": outline, "tiles": tiles, "names": names,
        "points": numpy.vstack(points), "drops": numpy.concatenate(drops),
        "tile_worst": tile_drops.max(), "top_worst": top_drops[own].max(), "under": under,
        "tile_power": tile["power_w"], "top_power": top["power_w"], "top_own_power": top["own_power_w"],
    }


# picture

def inside_polygon(xs, ys, polygon):
    """Even-odd test of pixel centres against a rectilinear outline."""
    result = numpy.zeros(xs.shape, dtype=bool)
    count = len(polygon)
    for index in range(count):
        (x0, y0), (x1, y1) = polygon[index], polygon[(index + 1) % count]
        if y0 == y1:
            continue
        low, high = min(y0, y1), max(y0, y1)
        crosses = (ys >= low) & (ys < high) & (xs < x0 + (ys - y0) * (x1 - x0) / (y1 - y0))
        result ^= crosses
    return result


def colour(fraction):
    """Blue through green and yellow to red for 0 to 1, and magenta above 1."""
    stops = numpy.array([[40, 60, 190], [40, 170, 200], [70, 190, 70], [240, 220, 40], [230, 60, 30]], dtype=float)
    scaled = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    lower = numpy.floor(scaled).astype(int).clip(0, len(stops) - 2)
    part = (scaled - lower)[..., None]
    rgb = stops[lower] * (1 - part) + stops[lower + 1] * part
    rgb[fraction > 1] = (200, 0, 200)
    return rgb.astype(numpy.uint8)


def text_mask(text, height, width=None):
    """Pixels of a line of text, from KLayout's built-in stroke font, made smaller to fit width."""
    import klayout.db as kdb

    region = kdb.TextGenerator.default_generator().text(text, 0.001, 1.0)
    box = region.bbox()
    scale = height / max(box.height(), 1)
    if width and box.width() * scale > width - 2:
        scale = (width - 2) / box.width()
        height = int(box.height() * scale)
    columns = int(box.width() * scale) + 2
    pitch = max(int(round(1 / scale)), 1)
    area = region.rasterize(kdb.Point(box.left, box.bottom), kdb.Vector(pitch, pitch), columns, height + 1)
    mask = numpy.array(area, dtype=float) > 0.3 * pitch * pitch
    return mask[::-1]


def stamp(image, mask, left, top, rgb=(0, 0, 0)):
    rows, columns = mask.shape
    region = image[top:top + rows, left:left + columns]
    region[mask[:region.shape[0], :region.shape[1]]] = rgb


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw(path, rail, result, scale, limit_pct, worst):
    outline = result["outline"]
    width_um = max(x for x, _ in outline)
    height_um = max(y for _, y in outline)
    margin, header, legend = 20, 110, 70
    columns = int(numpy.ceil(width_um)) * PIXELS_PER_UM + 2 * margin
    rows = int(numpy.ceil(height_um)) * PIXELS_PER_UM + header + legend + margin
    image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)

    # Worst drop of the instances in each 1 um bin, drawn two pixels a micron. A bin with no
    # instance inside the outline takes the worst of its neighbours, so that rows and gaps
    # between cells don't speckle the map.
    bins_x, bins_y = int(numpy.ceil(width_um)), int(numpy.ceil(height_um))
    percent = 100 * scale * result["drops"] / result["supply"]
    column = numpy.clip(result["points"][:, 0].astype(int), 0, bins_x - 1)
    row = numpy.clip((height_um - result["points"][:, 1]).astype(int), 0, bins_y - 1)
    field = numpy.full(bins_y * bins_x, -1.0)
    numpy.maximum.at(field, row * bins_x + column, percent)
    field = field.reshape(bins_y, bins_x)
    for _ in range(2):
        padded = numpy.pad(field, 1, constant_values=-1.0)
        around = numpy.max([padded[1 + dy:1 + dy + bins_y, 1 + dx:1 + dx + bins_x]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        field = numpy.where(field < 0, around, field)
    field = field.repeat(PIXELS_PER_UM, axis=0).repeat(PIXELS_PER_UM, axis=1)
    map_rows, map_columns = field.shape
    xs, ys = numpy.meshgrid((numpy.arange(map_columns) + 0.5) / PIXELS_PER_UM,
                            height_um - (numpy.arange(map_rows) + 0.5) / PIXELS_PER_UM)
    die = inside_polygon(xs, ys, outline)
    tile_map = numpy.full((map_rows, map_columns, 3), 255, dtype=numpy.uint8)
    tile_map[die] = (215, 215, 215)
    filled = die & (field >= 0)
    tile_map[filled] = colour(field[filled] / limit_pct)

    # tile outlines and the worst point
    for _, _, x0, y0, x1, y1 in result["tiles"]:
        c0, c1 = int(x0 * PIXELS_PER_UM), min(int(x1 * PIXELS_PER_UM), map_columns - 1)
        r0, r1 = int((height_um - y1) * PIXELS_PER_UM), min(int((height_um - y0) * PIXELS_PER_UM), map_rows - 1)
        tile_map[r0, c0:c1] = tile_map[r1, c0:c1] = (60, 60, 60)
        tile_map[r0:r1, c0] = tile_map[r0:r1, c1] = (60, 60, 60)
    worst_column = int(worst["x"] * PIXELS_PER_UM)
    worst_row = int((height_um - worst["y"]) * PIXELS_PER_UM)
    for offset in range(-9, 10):
        for thickness in (-1, 0, 1):
            for r, c in ((worst_row + offset, worst_column + thickness), (worst_row + thickness, worst_column + offset)):
                if 0 <= r < map_rows and 0 <= c < map_columns:
                    tile_map[r, c] = (0, 0, 0)
    image[header:header + map_rows, margin:margin + map_columns] = tile_map

    # Title, worst figure and colour scale. The stroke font has capitals only, so the figure goes
    # without millivolts.
    room = columns - 2 * margin
    stamp(image, text_mask(f"amethyst_ni {rail}, tile and top drops added, {scale:g} x virus power", 22, room), margin, 14)
    stamp(image, text_mask(f"worst {worst['pct']:.2f}% of {result['supply']:g} V at x {worst['x']:.1f}, y {worst['y']:.1f} um,"
                           f" limit {limit_pct:g}%", 22, room), margin, 46)
    stamp(image, text_mask(worst["name"], 18, room), margin, 78)
    bar_top = header + map_rows + 20
    bar_width = min(400, columns - 2 * margin - 80)
    bar = colour(numpy.linspace(0, 1, bar_width))
    image[bar_top:bar_top + 16, margin:margin + bar_width] = bar[None, :, :]
    for fraction in (0, 0.5, 1):
        label = text_mask(f"{fraction * limit_pct:g}%", 16)
        stamp(image, label, margin + int(fraction * (bar_width - 1)) - int(fraction * label.shape[1]), bar_top + 22)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", type=Path, required=True, help="the tile's analysis folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's analysis folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="power factor at which drops are judged")
    parser.add_argument("--limit", type=float, default=3.0, help="limit in percent of the supply, per rail")
    parser.add_argument("--tile-activity", default="its own virus", help="activity of the tile's first analysis")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    lines = []
    failed = False
    try:
        # The top gives every copy its own power from the top's virus run, and the tile's drops
        # are those of the tile at the busiest copy's activity, so no drop is scaled. The tile's
        # first analysis is shown beside it for reference.
        tile = read_summary(arguments.tile)
        copy_folder = arguments.tile / "busiest_copy"
        busiest_run = read_summary(copy_folder)
        top = read_summary(arguments.top)
        copies = read_copies(arguments.tile)
        busiest = max(copies, key=copies.get)
        if abs(busiest_run["power_w"] - copies[busiest]) > 1e-6 * copies[busiest]:
            raise MapError(f"{copy_folder} was analysed at {1e3 * busiest_run['power_w']:.3f} mW, "
                           f"and {busiest} draws {1e3 * copies[busiest]:.3f} mW")
        _, placed_copies = read_layout(arguments.top)
        if sorted(name for name, *_ in placed_copies) != sorted(copies):
            raise MapError(f"the top's tile copies differ from those of {arguments.tile / 'copies.txt'}")
        if abs(top["power_w"] - top["own_power_w"] - sum(copies.values())) > 1e-6 * top["power_w"]:
            raise MapError(f"{arguments.top} was not analysed with the copies' own power")
        lines.append(f"tile copies in the top's virus run: {1e3 * min(copies.values()):.3f} to "
                     f"{1e3 * copies[busiest]:.3f} mW, each analysed at its own power in the top; "
                     f"tile drops at the activity of {busiest}, the busiest")
        for rail in RAILS:
            result = combine(copy_folder, arguments.top, rail)
            own_virus = read_voltages(arguments.tile, rail, tile["supply_v"])[2].max()
            supply = result["supply"]
            index = int(result["drops"].argmax())
            drop = arguments.scale * result["drops"][index]
            worst = {"name": result["names"][index], "x": result["points"][index, 0], "y": result["points"][index, 1],
                     "mv": 1e3 * drop, "pct": 100 * drop / supply}
            if not numpy.isfinite(drop):
                raise MapError(f"no combined drop for {rail}")
            if rail == RAILS[0]:
                lines.append(f"supply {supply:g} V; power at the virus: tile {1e3 * result['tile_power']:.3f} mW "
                             f"at {busiest}'s activity ({1e3 * tile['power_w']:.3f} mW at {arguments.tile_activity}), "
                             f"top {1e3 * result['top_power']:.3f} mW ({1e3 * result['top_own_power']:.3f} mW of its own cells, "
                             f"{len(result['tiles'])} tile copies)")
                lines.append(f"drops scale linearly with current, so the figures at {arguments.scale:g} x are those at 1 x "
                             f"times {arguments.scale:g}")
                lines.append("")
                lines.append(f"{'rail':5} {'worst drop':44} {'at 1 x':>15}   {'at ' + format(arguments.scale, 'g') + ' x':>15}")
            rows = [
                (f"tile alone, {arguments.tile_activity}", own_virus),
                (f"tile alone, at {busiest}'s activity", result["tile_worst"]),
                ("top alone, its own cells", result["top_worst"]),
                ("top over a tile, worst on its M7 straps", max(result["under"].values())),
                ("combined, tile plus the top's nearest strap", result["drops"][index]),
            ]
            for label, value in rows:
                lines.append(f"{rail:5} {label:44} {1e3 * value:6.2f} mV {100 * value / supply:5.2f}%"
                             f"   {1e3 * arguments.scale * value:6.2f} mV {100 * arguments.scale * value / supply:5.2f}%")
            bound = result["tile_worst"] + max(result["under"].values())
            lines.append(f"{rail:5} {'bound, tile worst plus top worst over a tile':44} {1e3 * bound:6.2f} mV "
                         f"{100 * bound / supply:5.2f}%   {1e3 * arguments.scale * bound:6.2f} mV "
                         f"{100 * arguments.scale * bound / supply:5.2f}%")
            verdict = "within" if worst["pct"] <= arguments.limit else "over"
            failed |= verdict == "over"
            lines.append(f"{rail:5} worst instance {worst['name']} at ({worst['x']:.2f}, {worst['y']:.2f}) um: "
                         f"{worst['pct']:.2f}% ({worst['mv']:.2f} mV), {verdict} the {arguments.limit:g}% limit")
            lines.append("")
            picture = arguments.out / f"ir_map_{rail}.png"
            draw(picture, rail, result, arguments.scale, arguments.limit, worst)
            lines.append(f"{rail:5} picture {picture}")
            lines.append("")
    except MapError as error:
        lines.append(f"ir_map: {error}")
        failed = True

    lines.append(f"ir_map: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    (arguments.out / "ir_map.rpt").write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
