#!/usr/bin/env python3
"""Draws a placed block as a PNG, one colour per top-level unit."""
import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "macro": (90, 90, 90),
    "u_pix_rx": (230, 25, 75), "u_lane_0": (60, 180, 75), "u_lane_1": (120, 210, 100),
    "u_merge": (255, 225, 25), "u_bank_0": (0, 130, 200), "u_bank_1": (0, 100, 170),
    "u_bank_2": (0, 130, 200), "u_bank_3": (0, 100, 170), "u_xform": (245, 130, 48),
    "u_fft": (145, 30, 180), "u_sep": (70, 240, 240), "u_div": (240, 50, 230),
    "u_accum": (210, 245, 60), "u_tx": (250, 190, 212), "u_apb": (0, 128, 128),
    "u_regs": (170, 110, 40), "u_reset": (255, 250, 200),
}
OTHER = (200, 200, 200)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main(dump, png, width_px=1000):
    lines = open(dump).read().split("\n")
    _, die_x, die_y = lines[0].split()
    scale = width_px / float(die_x)
    height_px = int(float(die_y) * scale) + 1
    image = np.full((height_px, width_px, 3), 255, dtype=np.uint8)
    rows = [line.split() for line in lines[1:] if line]
    rows.sort(key=lambda row: row[0] != "macro")
    for unit, x, y, dx, dy in rows:
        if unit != "macro" and not unit.startswith("u_"):
            continue
        x0 = int(float(x) * scale)
        x1 = max(x0 + 1, int((float(x) + float(dx)) * scale))
        y1 = height_px - int(float(y) * scale)
        y0 = min(y1 - 1, height_px - int((float(y) + float(dy)) * scale))
        image[max(y0, 0):y1, max(x0, 0):x1] = COLOURS.get(unit, OTHER)
    write_png(png, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
