#!/usr/bin/env python3
# Normal accuracy against a double-precision eigen solver

import argparse
import math
import random
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import natrolite_model as model


def planar_neighborhood(generator, extent, noise):
    normal = numpy.array([generator.gauss(0, 1) for _ in range(3)])
    normal /= numpy.linalg.norm(normal)
    first = numpy.cross(normal, [generator.gauss(0, 1) for _ in range(3)])
    first /= numpy.linalg.norm(first)
    second = numpy.cross(normal, first)
    query = numpy.array([generator.randint(-20000, 20000) for _ in range(3)])
    points = []
    for _ in range(16):
        point = query + first * generator.uniform(-extent, extent) + second * generator.uniform(-extent, extent)
        point = point + normal * generator.gauss(0, noise)
        points.append(tuple(int(round(value)) for value in point))
    return tuple(int(value) for value in query), points


def angle_error(query, points):
    count, _, matrix = model.covariance(query, points)
    _, scaled = model.scale(matrix)
    diagonal, vectors = model.engine(scaled)
    _, normal = model.select(diagonal, vectors)
    exact = numpy.array([[matrix[0], matrix[3], matrix[4]],
                         [matrix[3], matrix[1], matrix[5]],
                         [matrix[4], matrix[5], matrix[2]]], dtype=float)
    reference = numpy.linalg.eigh(exact)[1][:, 0]
    estimate = numpy.array(normal, dtype=float)
    cosine = abs(estimate @ reference) / numpy.linalg.norm(estimate)
    return math.degrees(math.acos(min(1.0, cosine))), abs(numpy.linalg.norm(estimate) / 16384 - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print("| extent (mm) | noise (mm) | mean error (deg) | 99th percentile (deg) | largest (deg) | largest length error |")
    print("|---|---|---|---|---|---|")
    for extent, noise in ((200, 1), (800, 3), (2000, 10)):
        generator = random.Random(arguments.seed)
        errors, lengths = [], []
        for _ in range(arguments.count):
            error, length = angle_error(*planar_neighborhood(generator, extent, noise))
            errors.append(error)
            lengths.append(length)
        errors = numpy.array(errors)
        print(f"| {extent} | {noise} | {errors.mean():.3f} | {numpy.percentile(errors, 99):.3f} | "
              f"{errors.max():.3f} | {max(lengths):.2e} |")


if __name__ == "__main__":
    main()
