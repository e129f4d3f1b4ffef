# Synthetic test pictures

import math
import random


def clamp(value):
    return max(0, min(1023, int(round(value))))


def blur(plane):
    # Smooth with a 1-2-1 kernel in both directions, as a camera's optical low-pass does
    height = len(plane)
    width = len(plane[0])
    rows = []
    for line in plane:
        rows.append([(line[max(0, x - 1)] + 2 * line[x] + line[min(width - 1, x + 1)]) / 4 for x in range(width)])
    return [[(rows[max(0, y - 1)][x] + 2 * rows[y][x] + rows[min(height - 1, y + 1)][x]) / 4
             for x in range(width)] for y in range(height)]


class CameraPicture:
    def __init__(self, width_mbs, height_mbs, seed, shift=0):
        self.width_mbs = width_mbs
        self.height_mbs = height_mbs
        self.width = 16 * width_mbs
        self.height = 16 * height_mbs
        self.shift = shift
        self.random = random.Random(seed)
        self.grain = random.Random(seed + 1)
        self.checkers = []
        self.flats = []

        # Draw the scene objects
        count = max(3, (width_mbs * height_mbs) // 12)
        self.rectangles = []
        for i in range(count):
            w = self.random.randint(10, max(11, self.width // 4))
            h = self.random.randint(10, max(11, self.height // 3))
            x0 = self.random.randint(0, self.width - 8)
            y0 = self.random.randint(0, self.height - 8)
            delta = self.random.choice((-1, 1)) * self.random.randint(60, 200)
            self.rectangles.append((x0, y0, w, h, delta, self.random.randint(-50, 50), self.random.randint(-50, 50)))
        self.stripes = []
        for i in range(max(2, count // 2)):
            x0 = self.random.randint(0, self.width - 16)
            y0 = self.random.randint(0, self.height - 16)
            self.stripes.append((x0, y0, self.random.randint(16, 48), self.random.randint(16, 40),
                                 self.random.uniform(3.0, 8.0), self.random.uniform(0, math.pi),
                                 self.random.randint(20, 60)))
        self.disk = (self.random.uniform(0.3, 0.7) * self.width, self.random.uniform(0.3, 0.7) * self.height,
                     self.random.uniform(12, 30))

    def add_checkerboard(self, x0, y0, size, amplitude):
        self.checkers.append((x0, y0, size, amplitude))

    def add_flat(self, x0, y0, w, h, value):
        self.flats.append((x0, y0, w, h, value))

    def scene_luma(self, x, y):
        x += self.shift
        value = 180 + 420 * x / self.width + 160 * y / self.height
        value += 45 * math.sin(x / 29.0) * math.cos(y / 17.0)
        for x0, y0, w, h, delta, _, _ in self.rectangles:
            if x0 <= x < x0 + w and y0 <= y < y0 + h:
                value += delta
        for x0, y0, w, h, period, angle, amplitude in self.stripes:
            if x0 <= x < x0 + w and y0 <= y < y0 + h:
                phase = (x * math.cos(angle) + y * math.sin(angle)) * 2 * math.pi / period
                value += amplitude * math.sin(phase)
        cx, cy, radius = self.disk
        if (x - cx) ** 2 + (y - cy) ** 2 < radius ** 2:
            value -= 150
        if y > 0.8 * x * self.height / self.width + 0.1 * self.height:
            value += 60
        return value

    def scene_chroma(self, x, y, component):
        x += self.shift // 2
        value = 512 + (70 if component == 0 else -50) * math.sin((x + 3 * y) / 41.0)
        value += (40 if component == 0 else 65) * (y / self.height - 0.5)
        for x0, y0, w, h, _, cb, cr in self.rectangles:
            if x0 <= 2 * x < x0 + w and y0 <= y < y0 + h:
                value += cb if component == 0 else cr
        return value

    def finish_luma(self, plane):
        for y in range(self.height):
            for x in range(self.width):
                value = plane[y][x]
                for x0, y0, size, amplitude in self.checkers:
                    if x0 <= x < x0 + size and y0 <= y < y0 + size:
                        value += amplitude if (x + y) % 2 else -amplitude
                value += self.grain.gauss(0, 1.2)
                for x0, y0, w, h, flat in self.flats:
                    if x0 <= x < x0 + w and y0 <= y < y0 + h:
                        value = flat(x - x0, y - y0) if callable(flat) else flat
                plane[y][x] = clamp(value)
        return plane

    def finish_chroma(self, plane):
        return [[clamp(value + self.grain.gauss(0, 0.8)) for value in line] for line in plane]

    def macroblocks(self):
        luma = self.finish_luma(blur([[self.scene_luma(x, y) for x in range(self.width)]
                                      for y in range(self.height)]))
        chroma = [self.finish_chroma(blur([[self.scene_chroma(x, y, component) for x in range(self.width // 2)]
                                           for y in range(self.height)])) for component in range(2)]
        result = []
        for my in range(self.height_mbs):
            for mx in range(self.width_mbs):
                samples = [luma[16 * my + r][16 * mx + c] for r in range(16) for c in range(16)]
                for plane in chroma:
                    samples += [plane[16 * my + r][8 * mx + c] for r in range(16) for c in range(8)]
                result.append(samples)
        return result


def noise_macroblock(generator):
    return [generator.randrange(1024) for i in range(512)]


def flat_then_noise_macroblocks(frame_mbs, noise_mbs, seed, amplitude=5, density=0.1):
    # Keep every macroblock flat but the last ones, which carry sparse low-amplitude noise. The analyzer's
    # length model leaves out the runs, so it underestimates such a window by far more than a quarter.
    generator = random.Random(seed)
    macroblocks = [[400] * 512 for m in range(frame_mbs - noise_mbs)]
    for m in range(noise_mbs):
        samples = []
        for i in range(512):
            if generator.random() < density:
                samples.append(512 + generator.choice((-amplitude, amplitude)))
            else:
                samples.append(512)
        macroblocks.append(samples)
    return macroblocks
