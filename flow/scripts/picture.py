import argparse
import re
import struct
import zlib

import numpy

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200),
           (245, 130, 48), (145, 30, 180), (70, 240, 240), (240, 50, 230)]
OTHER = (150, 150, 150)
TAP = (60, 60, 60)
STRAP = (255, 255, 255)
PIN = (255, 255, 0)
FLOP = re.compile(r"^(SDF|DFF|ICG)")


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a placed block from its shapes.")
    parser.add_argument("shapes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--module", default="/",
                        help="cells under each instance whose path ends so get a colour of their own")
    args = parser.parse_args()

    shapes = [line.split() for line in open(args.shapes)]
    *_, x0, y0, x1, y1 = shapes[0]
    x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)

    def fill(box, colour, darker=False):
        left, bottom, right, top = (int(value) for value in box)
        columns = slice(int((left - x0) * scale), max(int((right - x0) * scale), int((left - x0) * scale) + 1))
        rows = slice(height - 1 - int((top - y0) * scale), height - int((bottom - y0) * scale))
        image[rows, columns] = [channel // 2 for channel in colour] if darker else colour

    owners = sorted({name.split(args.module)[0] for kind, name, _, *_ in shapes[1:]
                     if kind == "cell" and args.module in name})
    colours = {owner: PALETTE[index % len(PALETTE)] for index, owner in enumerate(owners)}
    for kind, name, master, *box in shapes[1:]:
        if kind != "cell" or master.startswith(("FILLER", "DECAP")):
            continue
        if master.startswith("TAPCELL"):
            fill(box, TAP)
            continue
        colour = colours.get(name.split(args.module)[0], OTHER) if args.module in name else OTHER
        fill(box, colour, darker=bool(FLOP.match(master)))
    for kind, name, master, *box in shapes[1:]:
        if kind == "strap":
            fill(box, STRAP)
        elif kind == "pin":
            fill(box, PIN)
    write_png(args.png, image)


if __name__ == "__main__":
    main()
