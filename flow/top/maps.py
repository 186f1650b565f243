"""Render the tile maps of flow/top/maps.tcl as two small PNG pictures.

maps.py CSV DENSITY_PNG DEMAND_PNG

Each tile is drawn from white (0) through yellow to red (the scale's top) and black above it; macros and
partitions are drawn as blue outlines. The density scale tops at 1.0 (a tile full of cells) and the demand
scale at 1.0 (a tile's guides on as many tracks as its layers hold). Written with the standard library only.
"""

import struct
import sys
import zlib

SCALE = 8  # pixels a tile


def colour(value):
    if value > 1.0:
        return (0, 0, 0)
    if value < 0.5:
        t = value / 0.5
        return (255, 255, int(255 * (1 - t)))
    t = (value - 0.5) / 0.5
    return (255, int(255 * (1 - t)), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for p in pixels[y * width:(y + 1) * width] for v in p) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main(csv_path, density_png, demand_png):
    tiles = {}
    macros = []
    columns = rows = None
    tile_um = None
    with open(csv_path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.strip().split(",")
            if fields[0] == "die":
                columns, rows, tile_um = int(fields[1]), int(fields[2]), float(fields[3])
            elif fields[0] == "tile":
                tiles[(int(fields[1]), int(fields[2]))] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "macro":
                macros.append(tuple(float(v) for v in fields[2:6]))
            else:
                raise SystemExit(f"maps.py: unparsed line: {line.strip()}")
    if columns is None or len(tiles) != columns * rows:
        raise SystemExit(f"maps.py: {csv_path} holds {len(tiles)} tiles, not the die's")
    width, height = columns * SCALE, rows * SCALE
    for index, path in ((0, density_png), (1, demand_png)):
        pixels = [(255, 255, 255)] * (width * height)
        for (ix, iy), values in tiles.items():
            rgb = colour(values[index])
            for y in range(SCALE):
                row = (rows - 1 - iy) * SCALE + y
                for x in range(SCALE):
                    pixels[row * width + ix * SCALE + x] = rgb
        for x0, y0, x1, y1 in macros:
            px0, px1 = int(x0 / tile_um * SCALE), min(width - 1, int(x1 / tile_um * SCALE))
            py0, py1 = height - 1 - min(height - 1, int(y1 / tile_um * SCALE)), height - 1 - int(y0 / tile_um * SCALE)
            for x in range(px0, px1 + 1):
                pixels[py0 * width + x] = pixels[py1 * width + x] = (0, 0, 255)
            for y in range(py0, py1 + 1):
                pixels[y * width + px0] = pixels[y * width + px1] = (0, 0, 255)
        write_png(path, width, height, pixels)
    hot = sum(1 for v in tiles.values() if v[1] > 1.0)
    print(f"maps.py: {columns} x {rows} tiles; density max {max(v[0] for v in tiles.values()):.2f}, "
          f"demand max {max(v[1] for v in tiles.values()):.2f}, {hot} tiles over their tracks")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
