#!/usr/bin/env python3
# ============================================================================
# bmp_to_png.py : layout picture as a small palette PNG
# ============================================================================

import argparse
import struct
import sys
import zlib

import numpy as np


def read_bmp(path):
    data = open(path, "rb").read()
    if data[:2] != b"BM":
        raise ValueError(f"{path} is not a BMP file")
    offset = struct.unpack_from("<I", data, 10)[0]
    width, height, _, bits = struct.unpack_from("<iiHH", data, 18)
    if bits not in (24, 32):
        raise ValueError(f"{path} has {bits} bits a pixel, 24 or 32 expected")
    channels = bits // 8
    stride = (width * channels + 3) & ~3
    rows = np.frombuffer(data, np.uint8, stride * abs(height), offset).reshape(abs(height), stride)
    pixels = rows[:, :width * channels].reshape(abs(height), width, channels)[:, :, 2::-1]
    return pixels[::-1] if height > 0 else pixels


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_palette_png(path, pixels, levels):
    # Each channel falls to a few levels, so the palette holds at most 216 colours.
    step = 255 / (levels - 1)
    codes = np.rint(pixels / step).astype(np.int32)
    index = (codes[:, :, 0] * levels + codes[:, :, 1]) * levels + codes[:, :, 2]
    used, image = np.unique(index, return_inverse=True)
    image = image.reshape(index.shape).astype(np.uint8)
    palette = np.stack([used // (levels * levels), used // levels % levels, used % levels], 1)
    palette = np.rint(palette * step).astype(np.uint8)
    height, width = image.shape
    raw = np.hstack([np.zeros((height, 1), np.uint8), image]).tobytes()
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette.tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    return len(used)


def main():
    parser = argparse.ArgumentParser(description="layout picture as a small palette PNG")
    parser.add_argument("bmp")
    parser.add_argument("png")
    parser.add_argument("--levels", type=int, default=6, help="levels of each colour channel")
    args = parser.parse_args()
    colours = write_palette_png(args.png, read_bmp(args.bmp), args.levels)
    print(f"bmp_to_png: {args.png} with {colours} colours")
    return 0


if __name__ == "__main__":
    sys.exit(main())
