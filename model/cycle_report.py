"""Prints the model's flood cycles per tile and per pixel on the standard tiles."""

import mser_model
import tiles

CASES = [("flat", tiles.flat()), ("ramp", tiles.ramp())]
CASES += [("natural %d" % seed, tiles.natural(seed)) for seed in range(4)]
CASES += [("text %d" % seed, tiles.text(seed)) for seed in range(2)]
CASES += [("checkerboard", tiles.checkerboard())]

result = mser_model.run_tiles([pixels for _, pixels in CASES], [mser_model.Config()] * len(CASES))
print("%-14s %7s %7s %7s" % ("tile", "cycles", "/pixel", "regions"))
trailers = [data for last, data in result.beats if last]
for (name, _), cycles, trailer in zip(CASES, result.cycles, trailers):
    regions = (trailer >> 32) & 0xFFF
    print("%-14s %7d %7.2f %7d" % (name, cycles, cycles / 2048, regions))
worst = max(result.cycles)
print("worst %d cycles, %.2f a pixel" % (worst, worst / 2048))
