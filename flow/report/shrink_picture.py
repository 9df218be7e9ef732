#!/usr/bin/env python3
"""Turns the layout viewer's PPM into a small PNG: averaged down and held to 64 colours."""
import struct
import sys
import zlib

import numpy


def read_ppm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position)
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    position += 1
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, dtype=numpy.uint8, count=width * height * 3, offset=position)
    return pixels.reshape(height, width, 3)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
    pixels = read_ppm(source).astype(numpy.float32)
    height = pixels.shape[0] // factor * factor
    width = pixels.shape[1] // factor * factor
    pixels = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, 3).mean(axis=(1, 3))

    # Four levels a channel give a palette of 64 colours
    levels = numpy.clip(numpy.rint(pixels / 85.0), 0, 3).astype(numpy.uint8)
    index = (levels[:, :, 0] * 16 + levels[:, :, 1] * 4 + levels[:, :, 2]).astype(numpy.uint8)
    palette = bytes(value * 85 for code in range(64) for value in (code // 16, code // 4 % 4, code % 4))

    rows = numpy.zeros((index.shape[0], index.shape[1] + 1), dtype=numpy.uint8)
    rows[:, 1:] = index
    header = struct.pack(">IIBBBBB", index.shape[1], index.shape[0], 8, 3, 0, 0, 0)
    with open(target, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
