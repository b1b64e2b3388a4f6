# Reference model tests

import math
import random
import sys
from pathlib import Path

import numpy
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import natrolite_model as model


def test_constants():
    assert (model.CG, model.CIK, model.CK, model.CS) == (24167, 39797, 107922, 42185)
    assert abs(model.K - 1.6467601926846949) < 1e-12


def test_rounding_overflow_takes_next_shift():
    points = [(-24, 0, 0)] * 5 + [(-19, 0, 0)] * 3 + [(23, 0, 0)] * 8
    count, _, matrix = model.covariance((0, 0, 0), points)
    assert count == 16
    assert matrix[0] == 131071
    assert model.scale(matrix) == (3, [16384, 0, 0, 0, 0, 0])


def test_rounding_ties_away_from_zero():
    assert model.round_shift(6, 2) == 2
    assert model.round_shift(-6, 2) == -2
    assert model.round_shift(5, 2) == 1
    assert model.round_shift(-5, 2) == -1
    assert model.scale([32767, 0, 0, -32768, 0, 0]) == (0, [32767, 0, 0, -32768, 0, 0])
    assert model.scale([65535, 0, 0, 0, 0, 0]) == (2, [16384, 0, 0, 0, 0, 0])


def test_range_edges():
    kept = [(2047, 0, 0), (-2047, 0, 0), (0, 2047, -2047)]
    dropped = [(2048, 0, 0), (0, -2048, 0), (0, 0, 2048)]
    count, _, _ = model.covariance((0, 0, 0), kept + dropped)
    assert count == 3


@pytest.mark.parametrize("third", ["x", "y", "xy"])
def test_tilted_planes(third):
    grid = [(a, b) for a in (-300, -100, 100, 300) for b in (-300, -100, 100, 300)]
    if third == "x":
        points, expected = [(a, b, -a) for a, b in grid], (1, 0, 1)
    elif third == "y":
        points, expected = [(a, b, -b) for a, b in grid], (0, 1, 1)
    else:
        points, expected = [(a, b, -(a + b)) for a, b in grid], (1, 1, 1)
    normal, degenerate = model.unflipped_normal((0, 0, 0), points)
    assert degenerate == 0
    reference = numpy.array(expected, dtype=float) / numpy.linalg.norm(expected)
    cosine = abs(numpy.array(normal, dtype=float) @ reference) / numpy.linalg.norm(normal)
    assert math.degrees(math.acos(min(1.0, cosine))) < 0.2


def test_degenerate_below_three():
    assert model.unflipped_normal((0, 0, 0), [(1, 2, 3), (4, 5, 6)]) == ((0, 0, 0), 1)
    assert model.unflipped_normal((0, 0, 0), [(5000, 0, 0)] * 16) == ((0, 0, 0), 1)


def test_flip_toward_origin():
    assert model.flip((0, 0, 16384), (0, 0, -5)) == (0, 0, -16384)
    assert model.flip((0, 0, 16384), (0, 0, 5)) == (0, 0, 16384)
    assert model.flip((0, 0, 16384), (7, 0, 0)) == (0, 0, 16384)


def test_words_round_trip():
    generator = random.Random(3)
    for _ in range(200):
        point = tuple(generator.randint(-32768, 32767) for _ in range(3))
        slots = [generator.randint(0, 2047) for _ in range(16)]
        mask = generator.randint(0, 0xFFFF)
        tag = generator.randint(0, 4095)
        query = model.unpack_query(model.pack_query(point, slots, mask, tag))
        assert query == {"point": point, "slots": slots, "mask": mask, "tag": tag}


def test_no_overflow_at_extremes():
    generator = random.Random(4)
    for _ in range(3000):
        entries = [generator.choice([-32768, 32767, 0, 1, -1]) for _ in range(6)]
        diagonal, vectors = model.engine(entries)
        model.select(diagonal, vectors)


def test_planar_accuracy():
    generator = random.Random(5)
    worst = 0.0
    for _ in range(300):
        normal = numpy.array([generator.gauss(0, 1) for _ in range(3)])
        normal /= numpy.linalg.norm(normal)
        first = numpy.cross(normal, [1.0, 0.3, -0.2])
        first /= numpy.linalg.norm(first)
        second = numpy.cross(normal, first)
        points = [tuple(int(round(v)) for v in first * generator.uniform(-800, 800) + second * generator.uniform(-800, 800))
                  for _ in range(16)]
        estimate, _ = model.unflipped_normal((0, 0, 0), points)
        cosine = abs(numpy.array(estimate, dtype=float) @ normal) / numpy.linalg.norm(estimate)
        worst = max(worst, math.degrees(math.acos(min(1.0, cosine))))
    assert worst < 0.3
