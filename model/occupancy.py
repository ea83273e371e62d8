"""Row-buffer occupancy over whole frames with sink stalls in every row, at the fast end of rx_clk."""

import argparse
import math
import sys

CORE_GHZ = 1.0
RX_GHZ = 1.0
WORDS = 256
BLANKING = 16
FRAME_ROWS = 4096
BUFFERS = 3

# first beat ready at the row's median, about 43 cycles after its last pixel
MEDIAN_DELAY = 43


def simulate(shielded_rows, frame_gap, ppm, stalls, frames):
    word = CORE_GHZ / (RX_GHZ * (1 + ppm * 1e-6))
    period = (WORDS + BLANKING) * word

    # A buffer is taken at the capture of the row's first pixel and freed when its last beat has left.
    # Both ends are pessimistic by the few cycles that the write and the output flops add.
    free = [-math.inf] * BUFFERS
    turn = 0
    readout_end = -math.inf
    arrival = 0.0
    image_rows = 0
    dropped = 0
    first_drop = None
    worst_slack = math.inf
    backlog = 0.0
    carried = []
    for frame in range(frames):
        if frame:
            arrival += frame_gap * word
        for index in range(shielded_rows + FRAME_ROWS):
            if index >= shielded_rows:
                ready = arrival + (WORDS - 1) * word + MEDIAN_DELAY
                if index == shielded_rows:
                    carried.append(max(0.0, readout_end - ready))
                slack = arrival - free[turn]
                if slack < 0:
                    dropped += 1
                    first_drop = image_rows if first_drop is None else first_drop
                else:
                    worst_slack = min(worst_slack, slack)
                    start = max(ready, readout_end)
                    backlog = max(backlog, start - ready)
                    readout_end = start + WORDS + stalls
                    free[turn] = readout_end
                    turn = (turn + 1) % BUFFERS
                image_rows += 1
            arrival += period
    return {
        "image rows": image_rows,
        "dropped": dropped,
        "first drop": first_drop,
        "worst slack": worst_slack,
        "backlog": backlog,
        "carried": carried,
        "period": period,
    }


def main():
    parser = argparse.ArgumentParser(description="Row-buffer occupancy with sink stalls at rx_clk +100 ppm.")
    parser.add_argument("--shielded-rows", type=int, default=1, help="shielded rows a frame in case a")
    parser.add_argument("--frame-gap", type=int, default=128, help="extra words before each frame in case c")
    parser.add_argument("--ppm", type=float, default=100.0)
    parser.add_argument("--stalls", type=int, default=16)
    parser.add_argument("--frames", type=int, default=3)
    arguments = parser.parse_args()

    cases = [
        ("a", f"{arguments.shielded_rows} shielded row a frame", arguments.shielded_rows, 0, True),
        ("b", "no shielded row, no frame gap", 0, 0, False),
        ("c", f"frame gap {arguments.frame_gap} words", 0, arguments.frame_gap, True),
        ("nominal", "no shielded row at 0 ppm", 0, 0, True),
    ]
    period = simulate(0, 0, arguments.ppm, arguments.stalls, 1)["period"]
    print(f"rx_clk {arguments.ppm:+g} ppm: a row every {period:.4f} core cycles, a readout takes "
          f"{WORDS + arguments.stalls} with {arguments.stalls} stalls, {arguments.frames} frames of {FRAME_ROWS} image rows")
    print()
    print(f"{'case':8} {'rows':28} {'image rows':>10} {'dropped':>8} {'first drop':>16} {'worst slack':>11} "
          f"{'backlog':>8}  backlog carried into each frame")
    failed = []
    for name, text, shielded, gap, must_hold in cases:
        ppm = 0.0 if name == "nominal" else arguments.ppm
        result = simulate(shielded, gap, ppm, arguments.stalls, arguments.frames)
        drop = result["first drop"]
        first = "-" if drop is None else f"{drop} (frame {drop // FRAME_ROWS + 1})"
        carried = ", ".join(f"{value:.1f}" for value in result["carried"])
        print(f"{name:8} {text:28} {result['image rows']:>10} {result['dropped']:>8} {first:>16} "
              f"{result['worst slack']:>11.1f} {result['backlog']:>8.1f}  {carried}")

        # A backlog that is carried into a frame and grows from frame to frame ends in drops later on,
        # so it fails the check even when three frames are too few to show a drop.
        growing = any(later > earlier + 1e-6 for earlier, later in zip(result["carried"], result["carried"][1:]))
        if must_hold and (result["dropped"] or growing):
            failed.append(name)
        if name == "b" and not result["dropped"]:
            failed.append(name)
    print()
    if failed:
        print(f"FAIL: case {', '.join(failed)} did not behave as the blanking rule requires")
        return 1
    print("PASS: no row is dropped with a shielded row or the longer frame gap, and the backlog is repaid every frame")
    return 0


if __name__ == "__main__":
    sys.exit(main())
