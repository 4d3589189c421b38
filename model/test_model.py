#!/usr/bin/env python3
"""Model checks. --expect NAME=VALUE replaces an expected value, to see a check fail."""

import argparse
import itertools
import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cpl_model as m

EXPECT = {
    "qfp_passes": 2,
    "qfp_coplanarity": 100,
    "twist_passes": 2,
    "twist_coplanarity": 360,
    "steep_triangle": "AEF",
    "steep_coplanarity": 100,
    "dr7_tips": 1,
    "dr1_tips": 2,
    "grids": 300,
}


def raster_order(points):
    """Single-pixel tips come out in reverse raster order."""
    return sorted(points, key=lambda p: (p[1], p[0]), reverse=True)


def qfp44_saddle():
    tips = []
    for k in range(10, 111, 10):
        for x, y in ((k, 0), (k, 120), (0, k), (120, k)):
            tips.append((x, y, 200 + (x - 60) * (y - 60) // 60))
    return raster_order(tips)


def twisted_grid():
    tips = []
    for i in range(4):
        for j in range(4):
            tips.append((10 + 40 * i, 10 + 40 * j,
                         400 - 10 * (2 * i - 3) * (2 * j - 3)))
    return raster_order(tips)


STEEP = {"A": (0, 0, 0), "B": (1000, 1000, 100), "D": (1000, 0, 0),
         "E": (0, 1000, 10), "F": (1000, 960, 0)}


# brute-force seating plane

def exact_plane(a, b, c):
    (x0, y0, z0), (x1, y1, z1), (x2, y2, z2) = a, b, c
    det = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    nx = (z1 - z0) * (y2 - y0) - (z2 - z0) * (y1 - y0)
    ny = (x1 - x0) * (z2 - z0) - (x2 - x0) * (z1 - z0)
    return det, nx, ny


def exact_lift(plane, origin, tip):
    det, nx, ny = plane
    x0, y0, z0 = origin
    x, y, z = tip
    return Fraction((z - z0) * det - nx * (x - x0) - ny * (y - y0), det)


def height_at(plane, origin, cx2, cy2):
    det, nx, ny = plane
    x0, y0, z0 = origin
    return z0 + Fraction(nx * (cx2 - 2 * x0) + ny * (cy2 - 2 * y0), 2 * det)


def lower_facets(tips, center):
    """Every triangle of tips under the body center with no tip below its plane."""
    facets = []
    cx2, cy2 = center
    for i, j, k in itertools.combinations(range(len(tips)), 3):
        corners = [(2 * tips[t][0], 2 * tips[t][1]) for t in (i, j, k)]
        a = m.weights(corners, cx2, cy2)
        d = sum(a)
        if d == 0 or any(item * d < 0 for item in a):
            continue
        plane = exact_plane(tips[i], tips[j], tips[k])
        det, nx, ny = plane
        x0, y0, z0 = tips[i]
        if any(((z - z0) * det - nx * (x - x0) - ny * (y - y0)) * det < 0
               for x, y, z in tips):
            continue
        top = max(exact_lift(plane, tips[i], tip) for tip in tips)
        facets.append(((i, j, k), top, height_at(plane, tips[i], cx2, cy2)))
    return facets


def random_grid(rng):
    """An aligned or jittered grid, or the perimeter of one, with a warped surface."""
    columns = rng.randint(3, 6)
    rows = rng.randint(3, 6)
    pitch_x = rng.randint(8, 24)
    pitch_y = rng.randint(8, 24)
    jitter = rng.choice((0, 0, 2, 3))
    perimeter = rng.random() < 0.25 and columns > 3 and rows > 3
    shape = rng.choice(("saddle", "bow", "twist", "random", "tilt"))
    amplitude = rng.randint(2, 40)
    noise = rng.choice((0, 0, 1, 3))
    span_x = pitch_x * (columns - 1)
    span_y = pitch_y * (rows - 1)
    tips = []
    for j in range(rows):
        for i in range(columns):
            if perimeter and 0 < i < columns - 1 and 0 < j < rows - 1:
                continue
            x = 4 + pitch_x * i + rng.randint(-jitter, jitter)
            y = 4 + pitch_y * j + rng.randint(-jitter, jitter)
            u = 2 * (x - 4) / span_x - 1
            v = 2 * (y - 4) / span_y - 1
            if shape == "saddle":
                f = u * v
            elif shape == "bow":
                f = u * u + 0.5 * v * v
            elif shape == "twist":
                f = -u * v
            elif shape == "tilt":
                f = 0.3 * u + 0.2 * v + 0.5 * u * u
            else:
                f = rng.uniform(-1, 1)
            z = 200 + int(round(amplitude * f)) + rng.randint(0, noise)
            tips.append((x, y, z))
    return raster_order(tips)


def compare_with_hull(tips, center, found, result_lifts):
    """Why the search result disagrees with the brute-force lower hull, or None."""
    facets = lower_facets(tips, center)
    if not facets:
        return "no lower facet under the body center"
    if found.status != m.CONVERGED:
        return None
    triangle = [tips[t] for t in found.triangle]
    plane = exact_plane(*triangle)
    lowest = min(exact_lift(plane, triangle[0], tip) for tip in tips)
    if lowest < -1:
        return "a tip is %.2f LSB below the final plane" % float(lowest)
    hull = max(item[2] for item in facets)
    here = height_at(plane, triangle[0], *center)
    if abs(here - hull) > 1:
        return "final plane %.2f LSB off the hull under the center" % float(here - hull)
    # a tip may sit up to half an LSB under a converged plane, so the plane
    # need not be a facet of the exact hull; compare with its own exact lifts
    top = max(exact_lift(plane, triangle[0], tip) for tip in tips)
    coplanarity = max(result_lifts)
    if abs(coplanarity - top) > 1:
        return "coplanarity %d against %.2f LSB exact" % (coplanarity, float(top))
    return None


def frame_of_tips(tips, reference=2000, width=None, rows=None):
    width = width or (max(t[0] for t in tips) // 2 + 1) * 2 + 2
    rows = rows or max(t[1] for t in tips) + 2
    frame = m.Frame(max(width, 16), rows, 0)
    for x, y, z in tips:
        frame.pix(x, y, reference + z)
    return frame


def full_window(frame, **changes):
    values = dict(x_min=0, x_max=frame.width - 1, y_min=0, y_max=frame.rows - 1,
                  band_low=1000, band_high=16000, copl_limit=200,
                  lift_limit=150, reference=2000)
    values.update(changes)
    return m.Config(**values)


def run_frame(frame, cfg=None):
    cfg = cfg or full_window(frame)
    labeling = m.label_frame(frame, cfg)
    return labeling, m.evaluate(labeling, cfg)


class SpecExamples(unittest.TestCase):

    def test_qfp44_saddle(self):
        found = m.search(qfp44_saddle())
        self.assertEqual(found.status, m.CONVERGED)
        self.assertEqual(found.passes, EXPECT["qfp_passes"])
        self.assertEqual(max(m.lift_of(q) for q in found.q),
                         EXPECT["qfp_coplanarity"])

    def test_twisted_grid(self):
        found = m.search(twisted_grid())
        self.assertEqual(found.status, m.CONVERGED)
        self.assertEqual(found.passes, EXPECT["twist_passes"])
        self.assertEqual(max(m.lift_of(q) for q in found.q),
                         EXPECT["twist_coplanarity"])

    def test_steep_intermediate_plane(self):
        tips = raster_order(list(STEEP.values()))
        names = {STEEP[key]: key for key in STEEP}
        found = m.search(tips)
        self.assertEqual(found.status, m.CONVERGED)
        final = "".join(sorted(names[tips[t]] for t in found.triangle))
        self.assertEqual(final, EXPECT["steep_triangle"])
        coplanarity = max(m.lift_of(q) for q in found.q)
        self.assertLessEqual(abs(coplanarity - EXPECT["steep_coplanarity"]), 1)

    def test_steep_plane_scaled_and_mirrored(self):
        for mirror_x, mirror_y in itertools.product((False, True), repeat=2):
            tips = []
            for x, y, z in STEEP.values():
                x = 1000 - x if mirror_x else x
                y = 1000 - y if mirror_y else y
                tips.append((x, y, z))
            found = m.search(raster_order(tips))
            self.assertEqual(found.status, m.CONVERGED)
            coplanarity = max(m.lift_of(q) for q in found.q)
            self.assertLessEqual(abs(coplanarity - 100), 1)

    def test_dr7_first_words(self):
        frame = m.Frame(16, 4, 0)
        for x, y in ((0, 0), (3, 0), (1, 1), (2, 1)):
            frame.pix(x, y, 2100)
        labeling, result = run_frame(frame)
        self.assertEqual(len(result.tips), EXPECT["dr7_tips"])
        self.assertEqual((result.tips[0].x, result.tips[0].y), (2, 1))

    def test_dr1_frames(self):
        a = m.Frame(16, 3, 0)
        for x, y in ((0, 0), (2, 0), (1, 1)):
            a.pix(x, y, 2100)
        b = m.Frame(16, 3, 0)
        b.pix(4, 1, 2100)
        c = m.Frame(16, 3, 0)
        c.pix(0, 0, 2100)
        c.pix(2, 0, 2100)
        _, first = run_frame(a)
        _, second = run_frame(b)
        _, third = run_frame(c)
        self.assertEqual(len(first.tips), 1)
        self.assertEqual(len(second.tips), 1)
        self.assertEqual(len(third.tips), EXPECT["dr1_tips"])

    def test_degenerate_tip_sets(self):
        for count in range(3):
            tips = [(10 + 20 * k, 10, 50) for k in range(count)]
            found = m.search(tips)
            self.assertEqual(found.status, m.NO_PLANE)
        line = [(10 + 20 * k, 10, 50 + k) for k in range(8)]
        self.assertEqual(m.search(raster_order(line)).status, m.NO_PLANE)
        zigzag = [(10 + 20 * k, 10 + (k & 1), 50 + 12 * (k & 1)) for k in range(8)]
        found = m.search(raster_order(zigzag))
        self.assertEqual(found.status, m.OUT_OF_RANGE)

    def test_status_2_unreachable(self):
        rng = random.Random(2)
        for _ in range(2000):
            count = rng.randint(3, 9)
            points = {(rng.randint(0, 60), rng.randint(0, 60)) for _ in range(count)}
            tips = [(x, y, rng.randint(0, 20)) for x, y in points]
            self.assertNotEqual(m.search(tips).status, m.NO_START)

    def test_centroid_ties_round_up(self):
        frame = m.Frame(32, 8, 0)
        frame.pix(4, 1, 2100)
        frame.pix(5, 1, 2100)
        frame.pix(10, 3, 2100)
        frame.pix(10, 4, 2100)
        _, result = run_frame(frame)
        positions = sorted((t.x, t.y) for t in result.tips)
        self.assertEqual(positions, [(5, 1), (10, 4)])

    def test_z_saturation(self):
        frame = m.Frame(32, 4, 0)
        for x, h in ((0, 6047), (4, 6048), (8, 1952), (12, 1951)):
            frame.pix(x, 1, h)
        _, result = run_frame(frame, full_window(frame, reference=4000))
        self.assertEqual(sorted(t.z for t in result.tips),
                         [-2048, -2048, 2047, 2047])

    def test_gradient_rounding_half_away_from_zero(self):
        self.assertEqual(m.gradient(1, 2 << 14, 0), 1)
        self.assertEqual(m.gradient(-1, 2 << 14, 0), -1)
        self.assertEqual(m.gradient(3, 2 << 15, 0), 1)
        self.assertEqual(m.gradient(-3, -(2 << 15), 0), 1)
        self.assertEqual(m.gradient(1 << 20, 1, 7), 32767)

    def test_below_threshold(self):
        plane = m.Plane(1, 0, 0, 0, 8192, 0, 0)
        self.assertEqual(m.lane_q(plane, (1, 0, 0)), -64)
        self.assertEqual(m.lift_of(-64), 0)
        self.assertEqual(m.lift_of(64), 1)
        plane = m.Plane(1, 0, 0, 0, 8193, 0, 0)
        self.assertEqual(m.lane_q(plane, (1, 0, 0)), -65)

    def test_label_exhaustion(self):
        frame = m.Frame(1024, 4, 0)
        for p in range(512):
            frame.pix(2 * p, 0, 2100)
        frame.pix(0, 2, 2100)
        frame.pix(0, 3, 2100)
        frame.pix(2, 3, 2100)
        labeling, result = run_frame(frame)
        self.assertTrue(labeling.exhausted)
        self.assertEqual(labeling.label_count, 512)
        self.assertEqual(labeling.labels[(0, 2)], 0)
        self.assertEqual(labeling.labels[(0, 3)], 0)
        self.assertEqual(len(result.tips), 512)
        self.assertFalse(result.verdict)

    def test_oversize(self):
        frame = m.Frame(64, 40, 0)
        frame.rect(0, 0, 32, 30, 2100)
        _, result = run_frame(frame)
        self.assertTrue(result.oversize)
        self.assertIsNone(result.tips[0].x)
        frame = m.Frame(64, 40, 0)
        frame.rect(0, 0, 33, 29, 2100)
        frame.pix(0, 30, 2100)
        frame.pix(1, 30, 2100)
        _, result = run_frame(frame)
        self.assertFalse(result.oversize)
        self.assertEqual(result.tips[0].count, 1022)

    def test_report_wildcards(self):
        frame = m.Frame(64, 40, 0)
        frame.rect(0, 0, 32, 30, 2100)
        _, result = run_frame(frame)
        words = [w.text() for w in m.report_words(result)]
        self.assertEqual(words[0], "04200000")
        self.assertEqual(words[1][-2:], "01")
        self.assertIn("x", words[1])
        self.assertEqual(words[2][:3], "064")


class EdgeCases(unittest.TestCase):

    def test_lift_just_above_a_step(self):
        from gen_cases import step_part
        for lane in range(4):
            tips = step_part(lane)
            found = m.search(tips)
            lifts = [m.lift_of(q) for q in found.q]
            top = lifts.index(max(lifts))
            x, y, z = tips[top]
            plane = found.plane
            f = z * (1 << 14) - plane.c - plane.gx * x - plane.gy * y
            self.assertEqual(top % 4, lane)
            self.assertLess((f + 8192) % (1 << 14), 32)
            self.assertEqual(m.lift_of((f - 32) >> 7), lifts[top] - 1)
            self.assertEqual(lifts.count(max(lifts)), 1)

    def test_start_triangle_on_slot_7(self):
        corner = (70, 30, -20)
        tips = raster_order([(10, 10, -30), (110, 110, -10), corner, (65, 45, 10)])
        slots = m.extremes([(t[0], t[1]) for t in tips])
        self.assertEqual(slots[7], tips.index(corner))
        self.assertNotIn(tips.index(corner), slots[:7])
        found = m.search(tips)
        self.assertEqual(found.start, (slots[0], slots[1], slots[7]))
        self.assertLess(tips.index(corner), len(tips) - 1)

    def test_west_sof_right_after_an_open_frame(self):
        core = m.Core()
        core.configure(m.Config(0, 63, 0, 39, 1000, 16000, 200, 150, 2000))
        big = m.Frame(64, 20, 0)
        big.rect(0, 0, 63, 19, 2030)
        first = core.frame(big, 100)
        second = core.frame(frame_of_tips([(5, 3, 20), (60, 10, 25), (30, 36, 22)],
                                          width=64, rows=40), 0)
        core.finish()
        self.assertEqual(first.drop, "open")
        self.assertEqual(second.sof, first.last_pair + 1)
        self.assertIsNone(second.drop)
        self.assertFalse(second.result.oversize)
        self.assertEqual(len(second.result.tips), 3)


class BruteForce(unittest.TestCase):

    def test_random_grids(self):
        rng = random.Random(300)
        converged = 0
        for number in range(EXPECT["grids"]):
            tips = random_grid(rng)
            center = m.body_center([(t[0], t[1]) for t in tips])
            found = m.search(tips, center)
            lifts = [m.lift_of(q) for q in found.q] if found.reported else [0]
            problem = compare_with_hull(tips, center, found, lifts)
            self.assertIsNone(problem, "grid %d: %s" % (number, problem))
            converged += found.status == m.CONVERGED
        self.assertGreaterEqual(converged, EXPECT["grids"] * 9 // 10)


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--expect", action="append", default=[],
                        metavar="NAME=VALUE")
    options, rest = parser.parse_known_args()
    for item in options.expect:
        name, value = item.split("=", 1)
        if name not in EXPECT:
            parser.error("no expected value named %s" % name)
        EXPECT[name] = type(EXPECT[name])(value)
    unittest.main(argv=[sys.argv[0]] + rest, verbosity=2)


if __name__ == "__main__":
    main()
