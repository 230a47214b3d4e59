import re
import struct
import sys
import zlib

# Draws the overflow of the global route's congestion report on the die, one pixel a micron: white is
# free, and red is twice the tracks that a gcell holds or more. The notch is grey.
report, die_def, picture = sys.argv[1:4]

text = open(die_def).read(200000)
size = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
width = int(size.group(1)) // 1000 + 1
height = int(size.group(2)) // 1000 + 1

overflow = [[0.0] * width for _ in range(height)]
pattern = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
for match in pattern.finditer(open(report).read()):
    capacity, usage = int(match.group(1)), int(match.group(2))
    x1, y1, x2, y2 = (float(value) for value in match.groups()[3:])
    share = min((usage - capacity) / max(capacity, 1), 2.0) / 2.0
    for y in range(int(y1), min(int(y2) + 1, height)):
        for x in range(int(x1), min(int(x2) + 1, width)):
            overflow[y][x] = max(overflow[y][x], share)

rows = []
for y in reversed(range(height)):
    row = bytearray(b"\x00")
    for x in range(width):
        if x >= width // 2 and y >= height // 2:
            row += bytes((170, 170, 170))
        else:
            share = overflow[y][x]
            row += bytes((255, int(255 * (1 - share)), int(255 * (1 - share))))
    rows.append(bytes(row))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    stream.write(chunk(b"IEND", b""))
