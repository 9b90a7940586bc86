#!/usr/bin/env python3
# Layout picture marks

import argparse
import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"mark_image: {path} is not a PNG")
    chunks = []
    at = 8
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        chunks.append((kind, data[at + 8:at + 8 + length]))
        at += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", header)
    if depth != 8 or color != 6 or interlace:
        sys.exit(f"mark_image: {path} is not 8-bit RGBA without interlace")
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))

    # Undo the row filters
    stride = width * 4
    rows = np.zeros((height, stride), dtype=np.uint8)
    previous = np.zeros(stride, dtype=np.int32)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=y * (stride + 1) + 1).astype(np.int32)
        if kind == 0:
            row = line
        elif kind == 2:
            row = (line + previous) & 0xFF
        else:
            row = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = row[x - 4] if x >= 4 else 0
                up = previous[x]
                corner = previous[x - 4] if x >= 4 else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + up) // 2
                elif kind == 4:
                    estimate = left + up - corner
                    near = [abs(estimate - left), abs(estimate - up), abs(estimate - corner)]
                    value = (left, up, corner)[near.index(min(near))]
                else:
                    sys.exit(f"mark_image: unknown row filter {kind} in {path}")
                row[x] = (line[x] + value) & 0xFF
        rows[y] = row
        previous = row
    return rows.reshape(height, width, 4), [chunk for chunk in chunks if chunk[0] == b"tEXt"]


def write_png(path, pixels, texts):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0))
    data += b"".join(chunk(kind, body) for kind, body in texts)
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("marks", help="die box and cell centres in um, as the picture script writes them")
    parser.add_argument("--size", type=int, default=5, help="side of a mark in pixels")
    args = parser.parse_args()

    pixels, texts = read_png(args.image)
    height, width, _ = pixels.shape
    lines = [line.split() for line in open(args.marks) if line.strip()]
    die = [float(value) for value in lines[0][1:5]]
    if lines[0][0] != "die" or die[2] <= die[0] or die[3] <= die[1]:
        sys.exit(f"mark_image: {args.marks} does not begin with the die box")

    # Draw a cyan square outline round each cell
    half = args.size // 2
    marked = 0
    for kind, x_um, y_um in lines[1:]:
        column = round((float(x_um) - die[0]) / (die[2] - die[0]) * (width - 1))
        row = round((die[3] - float(y_um)) / (die[3] - die[1]) * (height - 1))
        left, right = max(column - half, 0), min(column + half, width - 1)
        top, bottom = max(row - half, 0), min(row + half, height - 1)
        for y, x in [(top, slice(left, right + 1)), (bottom, slice(left, right + 1)),
                     (slice(top, bottom + 1), left), (slice(top, bottom + 1), right)]:
            pixels[y, x] = (0, 255, 255, 255)
        marked += 1
    write_png(args.image, pixels, texts)
    print(f"mark_image: marked {marked} cells on {args.image} ({width} x {height})")


if __name__ == "__main__":
    main()
