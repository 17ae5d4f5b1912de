#!/usr/bin/env python3
"""Centres of spare-cell groups that cover every row of a level within a Manhattan radius.

Reads the rows as lines "x0 y0 x1 y1" in um and writes one centre "x y" a line. The rows are
rasterized at half a micron, and groups are chosen greedily: the leftmost uncovered point is
taken, and the centre within its reach that covers the most uncovered points is kept.
"""
import argparse
import sys

import numpy as np

PIXEL = 0.5


def read_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                sys.exit(f"spare_sites: line {number} of {path} is not 'x0 y0 x1 y1'")
            rows.append(tuple(float(field) for field in fields))
    if not rows:
        sys.exit(f"spare_sites: no rows in {path}")
    return rows


def diamond(radius):
    span = np.arange(-radius, radius + 1)
    return (np.abs(span)[:, None] + np.abs(span)[None, :] <= radius).astype(float)


def convolve(image, kernel):
    radius = kernel.shape[0] // 2
    shape = (image.shape[0] + kernel.shape[0] - 1, image.shape[1] + kernel.shape[1] - 1)
    product = np.fft.rfft2(image, shape) * np.fft.rfft2(kernel, shape)
    full = np.fft.irfft2(product, shape)
    return np.rint(full[radius:radius + image.shape[0], radius:radius + image.shape[1]])


def cover(rows, radius_um):
    width = int(np.ceil(max(row[2] for row in rows) / PIXEL)) + 2
    height = int(np.ceil(max(row[3] for row in rows) / PIXEL)) + 2
    free = np.zeros((height, width), bool)
    for x0, y0, x1, y1 in rows:
        row_pixel = int((y0 + y1) / 2 / PIXEL)
        free[row_pixel, int(np.ceil(x0 / PIXEL)):int(np.floor(x1 / PIXEL)) + 1] = True

    radius = int(np.floor(radius_um / PIXEL))
    kernel = diamond(radius)
    ys, xs = np.ogrid[:height, :width]
    uncovered = free.astype(float)
    centres = []
    while uncovered.any():
        row_pixels, column_pixels = np.nonzero(uncovered)
        first = np.lexsort((row_pixels, column_pixels))[0]
        reach = (np.abs(ys - row_pixels[first]) + np.abs(xs - column_pixels[first])) <= radius
        gain = convolve(uncovered, kernel)
        gain[~(free & reach)] = -1
        y, x = np.unravel_index(np.argmax(gain), gain.shape)
        centres.append(((x + 0.5) * PIXEL, (y + 0.5) * PIXEL))
        uncovered[(np.abs(ys - y) + np.abs(xs - x)) <= radius] = 0
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rows")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    centres = cover(read_rows(arguments.rows), arguments.radius)
    with open(arguments.out, "w") as handle:
        for x, y in centres:
            handle.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare_sites: {len(centres)} groups cover the rows within {arguments.radius} um")


if __name__ == "__main__":
    main()
