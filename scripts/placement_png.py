#!/usr/bin/env python3
# ============================================================================
# placement_png.py : placement picture of one run, by unit
# ============================================================================
"""Usage: placement_png.py PLACEMENT_TSV OUT_PNG

PLACEMENT_TSV is the table that flow/placement_dump.py writes inside
nextpnr-ecp5 (x, y, z, cell type, cell name). Each tile of the LFE5U-85F grid
is painted in the colour of the unit that owns most of its cells, brighter
where the tile is fuller. Block RAMs that belong to no unit are painted apart. The top of the picture is the top edge of the die.
"""

import pathlib
import re
import struct
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_report import ESTIMATES, EXTRA_UNITS  # noqa: E402

GRID_WIDTH = 127
GRID_HEIGHT = 96
SCALE = 4
LIMIT_BYTES = 200 * 1024

# ============================================================================
# Colours and legend font
# ============================================================================
COLOURS = {
    "link":       (230, 80, 60),
    "validator":  (70, 140, 240),
    "encoder":    (60, 200, 120),
    "snapshot":   (200, 110, 230),
    "mac":        (240, 170, 40),
    "management": (40, 200, 210),
    "monitors":   (240, 240, 90),
    "pass":       (150, 220, 60),
    "other":      (150, 150, 150),
    "ebr":        (250, 120, 170),
    "io":         (255, 255, 255),
}
BACKGROUND = (20, 20, 28)
TEXT = (230, 230, 230)

# 3 x 5 glyphs, one string of five rows per letter
FONT = {
    "a": "010101111101101", "b": "110101110101110", "c": "011100100100011", "d": "110101101101110",
    "e": "111100110100111", "f": "111100110100100", "g": "011100101101011", "h": "101101111101101",
    "i": "111010010010111", "j": "001001001101010", "k": "101101110101101", "l": "100100100100111",
    "m": "101111111101101", "n": "110101101101101", "o": "010101101101010", "p": "110101110100100",
    "q": "010101101110011", "r": "110101110101101", "s": "011100010001110", "t": "111010010010010",
    "u": "101101101101111", "v": "101101101101010", "w": "101101111111101", "x": "101101010101101",
    "y": "101101010010010", "z": "111001010100111", " ": "000000000000000", "-": "000000111000000",
}


# ============================================================================
# Placement
# ============================================================================
def read_tiles(text):
    patterns = [(key, re.compile(pattern)) for key, *rest, pattern in ESTIMATES]
    patterns += [(key, re.compile(pattern)) for key, label, pattern in EXTRA_UNITS]
    tiles = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"placement line {number} is not x, y, z, type, name")
        x, y = int(fields[0]), int(fields[1])
        if not (0 <= x < GRID_WIDTH and 0 <= y < GRID_HEIGHT):
            raise ValueError(f"placement line {number} lies outside the {GRID_WIDTH} x {GRID_HEIGHT} grid")
        if fields[3] == "TRELLIS_IO":
            unit = "io"
        else:
            unit = next((key for key, pattern in patterns if pattern.match(fields[4])), "other")
            if unit == "other" and fields[3] == "DP16KD":
                unit = "ebr"
        counts = tiles.setdefault((x, y), {})
        counts[unit] = counts.get(unit, 0) + 1
    if not tiles:
        raise ValueError("placement table is empty")
    return tiles


# ============================================================================
# Picture
# ============================================================================
def draw_text(pixels, left, top, text, scale=2):
    for index, letter in enumerate(text):
        glyph = FONT[letter]
        for row in range(5):
            for column in range(3):
                if glyph[row * 3 + column] == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            pixels[top + row * scale + dy][left + (index * 4 + column) * scale + dx] = TEXT


def render(tiles):
    width = GRID_WIDTH * SCALE
    legend = [key for key in COLOURS if any(key in counts for counts in tiles.values())]
    per_row = 5
    legend_height = 16 * ((len(legend) + per_row - 1) // per_row) + 8
    height = GRID_HEIGHT * SCALE + legend_height
    pixels = [[BACKGROUND] * width for _ in range(height)]

    # tiles
    fullest = max(sum(counts.values()) for counts in tiles.values())
    for (x, y), counts in tiles.items():
        unit = max(counts, key=lambda key: (counts[key], key))
        shade = 0.45 + 0.55 * sum(counts.values()) / fullest
        colour = tuple(int(channel * shade) for channel in COLOURS[unit])
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour

    # legend
    for index, key in enumerate(legend):
        left = 4 + (index % per_row) * (width // per_row)
        top = GRID_HEIGHT * SCALE + 6 + 16 * (index // per_row)
        for dy in range(10):
            for dx in range(10):
                pixels[top + dy][left + dx] = COLOURS[key]
        draw_text(pixels, left + 14, top, key)
    return width, height, pixels


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    source, target = (pathlib.Path(name) for name in argv)
    try:
        tiles = read_tiles(source.read_text())
    except (OSError, ValueError) as error:
        print(f"placement_png: {error}", file=sys.stderr)
        return 1
    data = png(*render(tiles))
    if len(data) > LIMIT_BYTES:
        print(f"placement_png: picture is {len(data)} bytes, above {LIMIT_BYTES}", file=sys.stderr)
        return 1
    target.write_bytes(data)
    print(f"placement_png: {target} {len(data)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
