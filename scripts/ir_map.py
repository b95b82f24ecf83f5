#!/usr/bin/env python3
# ----------------------------------------------------------------
# ir_map.py    Picture of a static IR-drop analysis's voltage file
# ----------------------------------------------------------------
#
# Reads the voltage file that the sign-off command's ir check writes
# (ir/NET.voltage.csv: Instance, Terminal, Layer, X, Y, Voltage, in um and
# V) and writes a PNG of the worst drop in each bin of the die, white at
# no drop and full red at --full mV or more, with the bins that hold no
# point in grey. Plain NumPy and zlib, so it needs no plotting package.
#
#     scripts/ir_map.py VSS.voltage.csv map.png [--supply 0.0] [--bin 2.0] [--full 20]
#
# For a ground net the drop is the voltage itself; for a power net, give
# its supply (--supply 0.7) and the drop is the supply less the voltage.

import argparse
import struct
import sys
import zlib

import numpy as np


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.0)
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--full", type=float, default=20.0)
    args = parser.parse_args()

    data = np.loadtxt(args.voltages, delimiter=",", skiprows=1, usecols=(3, 4, 5), ndmin=2)
    if data.shape[0] == 0:
        sys.exit(f"{args.voltages}: no point")
    x, y, volts = data[:, 0], data[:, 1], data[:, 2]
    drop_mv = np.abs(args.supply - volts) * 1000.0

    columns = int(np.ceil(x.max() / args.bin)) + 1
    rows = int(np.ceil(y.max() / args.bin)) + 1
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, ((y / args.bin).astype(int), (x / args.bin).astype(int)), drop_mv)

    share = np.clip(worst / args.full, 0.0, 1.0)
    rgb = np.empty((rows, columns, 3), dtype=np.uint8)
    rgb[..., 0] = 255
    rgb[..., 1] = (255 * (1.0 - share)).astype(np.uint8)
    rgb[..., 2] = (255 * (1.0 - share)).astype(np.uint8)
    rgb[worst < 0] = (160, 160, 160)
    write_png(args.png, np.ascontiguousarray(rgb[::-1]))
    print(f"{args.png}: {columns} x {rows} bins of {args.bin} um, worst {drop_mv.max():.1f} mV, "
          f"{(drop_mv > args.full).sum()} of {len(drop_mv)} points over {args.full} mV")


if __name__ == "__main__":
    main()
