# =============================================================================
# grid_map.py : heat maps of drop and current as PNG
# =============================================================================

import struct
import zlib

import numpy as np

# Colour ramp from low to high: blue, cyan, green, yellow, red
RAMP = np.array([[40, 60, 200], [0, 190, 220], [40, 200, 60], [240, 220, 0], [220, 30, 30]], dtype=float)
EMPTY = (30, 30, 30)
OUTLINE = (255, 255, 255)
MARK = (255, 0, 255)


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(RAMP) - 1)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[high] * weight).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        stream.write(chunk(b"IEND", b""))


def heat_map(path, size_um, points, low, high, outlines=(), marks=(), pixels=1200, dot=1):
    """Paints each (x, y, value) point, the highest value per pixel, with a scale bar on the right."""
    width_um, height_um = size_um
    scale = pixels / max(width_um, height_um)
    width, height = int(width_um * scale) + 1, int(height_um * scale) + 1
    bar = 24
    image = np.zeros((height, width + bar + 8, 3), dtype=np.uint8)
    image[:, :] = EMPTY

    values = np.full((height, width), np.nan)
    if len(points):
        array = np.asarray(points, dtype=float)
        columns = np.clip((array[:, 0] * scale).astype(int), 0, width - 1)
        rows = np.clip(height - 1 - (array[:, 1] * scale).astype(int), 0, height - 1)
        order = np.argsort(array[:, 2])
        for dx in range(-dot, dot + 1):
            for dy in range(-dot, dot + 1):
                layer = np.full((height, width), np.nan)
                layer[np.clip(rows[order] + dy, 0, height - 1), np.clip(columns[order] + dx, 0, width - 1)] = array[order, 2]
                values = np.fmax(values, layer)
    painted = ~np.isnan(values)
    span = high - low if high > low else 1.0
    image[:height, :width][painted] = colour((values[painted] - low) / span)

    for left, bottom, right, top in outlines:
        x0, x1 = int(left * scale), min(int(right * scale), width - 1)
        y0, y1 = max(height - 1 - int(top * scale), 0), min(height - 1 - int(bottom * scale), height - 1)
        image[y0:y1 + 1, [x0, x1]] = OUTLINE
        image[[y0, y1], x0:x1 + 1] = OUTLINE

    for x, y in marks:
        column, row = int(x * scale), height - 1 - int(y * scale)
        for offset in range(-8, 9):
            for r, c in ((row + offset, column), (row, column + offset)):
                if 0 <= r < height and 0 <= c < width:
                    image[r, c] = MARK

    ramp = colour(np.linspace(1.0, 0.0, height))
    image[:, width + 8:width + 8 + bar] = ramp[:, None, :]
    write_png(path, image)
