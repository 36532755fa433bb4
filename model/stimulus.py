# ============================================================================
# stimulus.py
# Branch sample streams from channels, sources and noise
# ============================================================================

import cmath
import math
import random
from dataclasses import dataclass

from model.deskew import Sample
from model.slicer import FULL_SCALE, levels, pilot_reference

SAMPLE_HIGH = FULL_SCALE - 1
SAMPLE_LOW  = -FULL_SCALE
TAPS        = 4


def polar(magnitude, degrees):
    return magnitude * cmath.exp(1j * math.radians(degrees))


def quantize(value):
    return min(max(int(round(value)), SAMPLE_LOW), SAMPLE_HIGH)


@dataclass(frozen=True)
class Channel:
    desired:    tuple               # gains onto x1 .. x4
    interferer: tuple = (0, 0, 0, 0)
    noise:      float = 0.0         # standard deviation per component
    branch1:    bool  = True        # False delivers zeros on branch 1


class Stimulus:
    def __init__(self, seed, frame, pilots):
        self.random    = random.Random(seed)
        self.frame     = frame
        self.pilots    = pilots
        self.branch0   = []
        self.branch1   = []
        self.sources   = []

    @property
    def symbols(self):
        return len(self.sources)

    def source(self, qam):
        if qam is None:
            return complex(*pilot_reference(self.pilots, self.symbols % 64))
        count   = levels(qam)
        spacing = FULL_SCALE // count
        points  = [(2 * index + 1 - count) * spacing for index in range(count)]
        return complex(self.random.choice(points), self.random.choice(points))

    def interference(self):
        return complex(self.random.choice((-1024, 1024)), self.random.choice((-1024, 1024)))

    def noise(self, deviation):
        return complex(self.random.gauss(0.0, deviation), self.random.gauss(0.0, deviation))

    def append(self, count, channel, qam=None):
        for _ in range(count):
            marker = 1 if self.symbols % self.frame == 0 else 0
            wanted = self.source(qam)
            other  = self.interference()
            taps   = [channel.desired[tap] * wanted + channel.interferer[tap] * other
                      + self.noise(channel.noise) for tap in range(TAPS)]
            if not channel.branch1:
                taps[2] = taps[3] = 0

            samples = [Sample(0, quantize(tap.real), quantize(tap.imag)) for tap in taps]
            self.branch0 += [Sample(marker, samples[0].re, samples[0].im), samples[1]]
            self.branch1 += [Sample(marker, samples[2].re, samples[2].im), samples[3]]
            self.sources.append(wanted)
