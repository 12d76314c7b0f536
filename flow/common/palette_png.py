# Indexed PNG from the layout tool's PPM pictures, stacked top to bottom
import struct
import sys
import zlib

import numpy as np

GAP = 12
FRAME_COLOUR = (255, 255, 255)


def read_ppm(path):
    with open(path, "rb") as source:
        magic, width, height, depth, pixels = source.read().split(maxsplit=4)
    if magic != b"P6" or depth != b"255":
        sys.exit(f"{path}: not an 8-bit binary PPM")
    width, height = int(width), int(height)
    return np.frombuffer(pixels, np.uint8)[: width * height * 3].reshape(height, width, 3).copy()


def draw_frames(pixels, path):
    with open(path) as source:
        for line in source:
            left, top, right, bottom = (int(round(float(value))) for value in line.split())
            for offset in range(2):
                pixels[top + offset, left:right + 1] = FRAME_COLOUR
                pixels[bottom - offset, left:right + 1] = FRAME_COLOUR
                pixels[top:bottom + 1, left + offset] = FRAME_COLOUR
                pixels[top:bottom + 1, right - offset] = FRAME_COLOUR


def stack(pictures):
    width = max(picture.shape[1] for picture in pictures)
    height = sum(picture.shape[0] for picture in pictures) + GAP * (len(pictures) - 1)
    canvas = np.zeros((height, width, 3), np.uint8)
    row = 0
    for picture in pictures:
        canvas[row:row + picture.shape[0], :picture.shape[1]] = picture
        row += picture.shape[0] + GAP
    return canvas


# Median cut over the distinct colours, weighted by their pixel counts. The layout tool blends
# layers, so a routed block has some 10^5 colours, of which 256 keep the picture readable.
def palette(colours, counts, size=256):
    def widest(box):
        spans = np.ptp(colours[box], axis=0)
        return int(spans.max()), int(np.argmax(spans))

    boxes = [np.arange(len(colours))]
    spans = [widest(boxes[0])]
    while len(boxes) < size:
        number = max(range(len(boxes)), key=lambda index: spans[index][0])
        if spans[number][0] == 0:
            break
        box, (_, channel) = boxes.pop(number), spans.pop(number)
        order = box[np.argsort(colours[box, channel], kind="stable")]
        cumulative = np.cumsum(counts[order])
        cut = min(max(int(np.searchsorted(cumulative, cumulative[-1] / 2)), 1), len(order) - 1)
        for half in (order[:cut], order[cut:]):
            boxes.append(half)
            spans.append(widest(half))
    table = np.zeros((len(boxes), 3), np.uint8)
    index = np.zeros(len(colours), np.uint8)
    for number, box in enumerate(boxes):
        weights = counts[box][:, None]
        table[number] = np.round((colours[box] * weights).sum(axis=0) / weights.sum())
        index[box] = number
    return table, index


def write_png(path, indices, table):
    height, width = indices.shape
    rows = np.hstack([np.zeros((height, 1), np.uint8), indices]).tobytes()

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", table.tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


# palette_png.py OUT.png [--frames FILE] IN.ppm...; the frames, in pixels, are drawn on the first picture
arguments = sys.argv[1:]
output = arguments.pop(0)
frames = None
if arguments[:1] == ["--frames"]:
    frames = arguments[1]
    arguments = arguments[2:]
pictures = [read_ppm(path) for path in arguments]
if not pictures:
    sys.exit("no pictures given")
if frames:
    draw_frames(pictures[0], frames)

canvas = stack(pictures)
colours, inverse, counts = np.unique(canvas.reshape(-1, 3), axis=0, return_inverse=True, return_counts=True)
table, index = palette(colours.astype(np.int32), counts)
write_png(output, index[inverse.ravel()].reshape(canvas.shape[:2]), table)
print(f"{output}: {canvas.shape[1]} x {canvas.shape[0]} pixels, {len(colours)} colours in {len(table)}")
