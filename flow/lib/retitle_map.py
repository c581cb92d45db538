#!/usr/bin/env python3
"""New first title line for a map drawn by ir_map.py: python3 flow/lib/retitle_map.py MAP.png TITLE"""

import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

# ir_map.py draws at 90 dpi, with the title inside the top 22 pixels
DPI = 90
BAND = 22


def main():
    path, title = sys.argv[1], sys.argv[2]
    pixels = plt.imread(path)
    height, width = pixels.shape[:2]
    figure = plt.figure(figsize=(width / DPI, height / DPI), dpi=DPI)
    figure.figimage(pixels, 0, 0)
    figure.patches.append(Rectangle((0, 1 - BAND / height), 1, BAND / height, transform=figure.transFigure,
                                    facecolor="white", edgecolor="none"))
    figure.suptitle(title, fontsize=9)
    figure.savefig(path, dpi=DPI, metadata={"Software": "flow/lib/ir_map.py, flow/lib/retitle_map.py"})
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
