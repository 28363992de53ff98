import struct
import sys
import zlib

boxes_path, picture_path = sys.argv[1:3]
width = 1000
colours = {'cell': (150, 150, 150), 'macro': (70, 110, 200), 'new': (230, 40, 40)}

entries = []
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        entries.append((kind, [int(n) for n in numbers]))
die = entries[0][1]
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
pixels = [[(0, 0, 0)] * width for _ in range(height)]

# release cells first, then macros, then the ECO's cells drawn at least 3 pixels wide on top
for wanted in ('cell', 'macro', 'new'):
    for kind, (x0, y0, x1, y1) in entries[1:]:
        if kind != wanted:
            continue
        left = int((x0 - die[0]) * scale)
        right = max(int((x1 - die[0]) * scale), left + (3 if kind == 'new' else 1))
        top = height - max(int((y1 - die[1]) * scale), int((y0 - die[1]) * scale) + (3 if kind == 'new' else 1))
        bottom = height - int((y0 - die[1]) * scale)
        for row in range(max(top, 0), min(bottom, height)):
            for column in range(max(left, 0), min(right, width)):
                pixels[row][column] = colours[kind]

raw = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(tag, data):
    return struct.pack('>I', len(data)) + tag + data + struct.pack('>I', zlib.crc32(tag + data) & 0xffffffff)


with open(picture_path, 'wb') as picture:
    picture.write(b'\x89PNG\r\n\x1a\n')
    picture.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    picture.write(chunk(b'IEND', b''))
