#!/usr/bin/env python3
# ------------------------------------------------------------------
# feed_points.py
# Top supply feed points under the planned pads
# ------------------------------------------------------------------

import argparse
import pathlib

# Die and M9 straps (flow/felting_cpe/pdn.tcl)
DIE_WIDTH = 367.2
DIE_HEIGHT = 183.6
CORE_X = 0.432
STRAP_OFFSET = 1.6
STRAP_WIDTH = 1.6
STRAP_SPACING = 1.1
STRAP_PITCH = 5.4

# Pads (specification, section 8)
PAD_SIZE = 16.0
RAIL_PITCH = 50.0
COLUMNS = 7
ROWS = 3
POINT_STEP = 1.6


def strap_centres(first):
    centres = []
    x = first
    while x + STRAP_WIDTH / 2 <= DIE_WIDTH - CORE_X:
        centres.append(round(x, 3))
        x += STRAP_PITCH
    return centres


def feed_points():
    vss_first = CORE_X + STRAP_OFFSET
    straps = {
        "VSS": strap_centres(vss_first),
        "VDD": strap_centres(vss_first + STRAP_WIDTH + STRAP_SPACING),
    }

    # VDD and VSS pads alternate along each row, half a rail pitch apart.
    step = RAIL_PITCH / 2
    first_x = DIE_WIDTH / 2 - step * (2 * COLUMNS - 1) / 2
    first_y = DIE_HEIGHT / 2 - RAIL_PITCH * (ROWS - 1) / 2
    points = {"VDD": [], "VSS": []}
    for row in range(ROWS):
        pad_y = first_y + row * RAIL_PITCH
        for column in range(2 * COLUMNS):
            net = "VDD" if column % 2 == 0 else "VSS"
            pad_x = first_x + column * step
            under = [x for x in straps[net]
                     if abs(x - pad_x) + STRAP_WIDTH / 2 <= PAD_SIZE / 2]
            if not under:
                raise SystemExit(f"feed_points: no {net} strap under the pad at "
                                 f"({pad_x:.1f}, {pad_y:.1f})")
            # Sign-off feeds a square of the strap's width at each point,
            # so points at that pitch cover the strap's length under the pad.
            count = int(PAD_SIZE / POINT_STEP)
            for x in under:
                for index in range(count):
                    offset = (index - (count - 1) / 2) * POINT_STEP
                    points[net].append((x, round(pad_y + offset, 3)))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="signoff/felting_cpe.feed.toml")
    args = parser.parse_args()

    points = feed_points()
    lines = [
        "# " + "-" * 66,
        "# felting_cpe.feed.toml",
        "# Supply feed points of the top, generated",
        "# " + "-" * 66,
        "",
        "# Written by scripts/feed_points.py. The points lie on the M9 straps",
        "# under each 16 um pad of a rail, and cover their length under it.",
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for x, y in points[net]:
            lines.append(f'  ["M9", {x:.3f}, {y:.3f}],')
        lines.append("]")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"feed_points: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS "
          f"points in {args.out}")


if __name__ == "__main__":
    main()
