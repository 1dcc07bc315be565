"""Unit tests of the reference model against a direct computation."""

import mser_model
import tiles

ALL = mser_model.Config(delta=2, min_area=1, max_area=1024, max_variation=255)


def components(pixels, gray, polarity):
    inside = [(value <= gray) if polarity == 0 else (value >= gray) for value in pixels]
    seen = [False] * len(pixels)
    found = []
    for seed in range(len(pixels)):
        if not inside[seed] or seen[seed]:
            continue
        stack = [seed]
        seen[seed] = True
        members = []
        while stack:
            pixel = stack.pop()
            members.append(pixel)
            for neighbour in mser_model.neighbours(pixel):
                if inside[neighbour] and not seen[neighbour]:
                    seen[neighbour] = True
                    stack.append(neighbour)
        found.append(members)
    return found


def snapshot_of(members, gray, polarity):
    xs = [pixel % 32 for pixel in members]
    ys = [pixel // 32 for pixel in members]
    return {
        "kind": 0, "polarity": polarity, "gray": gray, "area": len(members),
        "sx": sum(xs), "sy": sum(ys),
        "sxx": sum(x * x for x in xs), "syy": sum(y * y for y in ys),
        "sxy": sum(x * y for x, y in zip(xs, ys)),
    }


def regions(result):
    beats = [data for last, data in result.beats if not last]
    return [(beats[index], beats[index + 1]) for index in range(0, len(beats), 2)]


def check_regions(pixels, cfg):
    result = mser_model.run_tiles([pixels], [cfg])
    found = regions(result)
    for beat0, beat1 in found:
        polarity = (beat0 >> 59) & 1
        gray = (beat0 >> 51) & 0xFF
        expected = [mser_model.fit(snapshot_of(members, gray, polarity))
                    for members in components(pixels, gray, polarity)]
        assert [(0, beat0), (0, beat1)] in expected
    return result, found


def test_regions_are_components():
    cases = [tiles.natural(seed) for seed in range(2)] + [tiles.text(0), tiles.ramp()]
    for pixels in cases:
        _, found = check_regions(pixels, ALL)
        assert found


def test_pixel_with_repeated_root():
    # (5,5): left and down neighbours in A, up neighbour in B
    pixels = [200] * 1024
    for x, y in [(4, 5), (4, 6), (5, 6), (4, 4), (3, 4)]:
        pixels[y * 32 + x] = 10
    for x, y in [(5, 4), (6, 4), (6, 3)]:
        pixels[y * 32 + x] = 10
    pixels[4 * 32 + 4] = 200
    pixels[5 * 32 + 5] = 20
    cfg = mser_model.Config(delta=1, min_area=1, max_area=1024, max_variation=255)
    _, found = check_regions(pixels, cfg)
    areas = {((beat0 >> 51) & 0xFF, (beat0 >> 40) & 0x7FF) for beat0, _ in found if not (beat0 >> 59) & 1}
    assert (199, 7) in areas


def test_flat_tile_sends_trailer_only():
    result = mser_model.run_tiles([tiles.flat()], [mser_model.Config()])
    assert len(result.beats) == 1
    assert result.beats[0][0] == 1


def test_checkerboard_overflows():
    result = mser_model.run_tiles([tiles.checkerboard()], [mser_model.Config()])
    trailer = result.beats[-1][1]
    assert (trailer >> 31) & 1 == 1


def test_square_is_stable():
    pixels = [200] * 1024
    for y in range(10, 20):
        for x in range(10, 20):
            pixels[y * 32 + x] = 50
    _, found = check_regions(pixels, mser_model.Config())
    assert any((beat0 >> 40) & 0x7FF == 100 for beat0, _ in found)


def test_edge_stroke_variance():
    pixels = [200] * 1024
    for y in range(20):
        pixels[y * 32 + 31] = 50
    pixels[5 * 32 + 30] = 50
    cfg = mser_model.Config(min_area=16)
    _, found = check_regions(pixels, cfg)
    stroke = [beat1 for beat0, beat1 in found if (beat0 >> 40) & 0x7FF == 21]
    assert stroke
    variance_x = (stroke[0] >> 43) / 4096
    assert abs(variance_x - 20 / 441) < 0.02


def test_many_dots_all_reported():
    pixels = [200] * 1024
    for row in range(6):
        for column in range(6):
            for y in range(3):
                for x in range(3):
                    pixels[(1 + 5 * row + y) * 32 + 1 + 5 * column + x] = 50
    cfg = mser_model.Config(min_area=9)
    _, found = check_regions(pixels, cfg)
    dots = [beat0 for beat0, _ in found if (beat0 >> 40) & 0x7FF == 9]
    assert len(dots) == 36


def test_cycles_within_tile_interval():
    cases = [tiles.flat(), tiles.ramp(), tiles.natural(0), tiles.natural(1), tiles.text(0)]
    result = mser_model.run_tiles(cases, [mser_model.Config()] * len(cases))
    for cycles in result.cycles:
        assert cycles / 2048 <= 3.6
