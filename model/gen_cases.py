#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tpf_model as tpf

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANES = 3


# QUAD BUILDING
class Stream:
    def __init__(self, key, desc, u, v, du, dv, lod=0, gradients=(0x400, 0, 0, 0x100)):
        self.key = key
        self.desc = desc
        self.u = u              # texels, 8 fractional bits
        self.v = v
        self.du = du
        self.dv = dv
        self.lod = lod          # 4.4
        self.gradients = gradients
        self.sequence = 0

    def quad(self, jitter=0):
        self.sequence = (self.sequence + 1) & 0xFF
        dudx, dvdx, dudy, dvdy = self.gradients
        quad = tpf.Quad(
            qid=(self.key << 8) | self.sequence,
            u=max(self.u + jitter, 0) & 0xFFFFFFF,
            v=max(self.v + jitter, 0) & 0xFFFFFFF,
            dudx=dudx, dvdx=dvdx, dudy=dudy, dvdy=dvdy,
            lod=self.lod, desc=self.desc,
        )
        self.u += self.du
        self.v += self.dv
        return quad


def texels(value):
    return int(value * 256)


# CASES
def steady_x(rng):
    descriptors = {0: tpf.Descriptor(base=0x00100000, w_log2=4, h_log2=3, max_lod=4, valid=True)}
    stream = Stream(0x0A1, 0, u=texels(8), v=texels(100), du=texels(1.5), dv=0,
                    gradients=(0x600, 0x040, 0x010, 0x180))
    quads = [stream.quad(rng.randrange(0, 64)) for _ in range(300)]
    return descriptors, quads


def interleaved_redirect(rng):
    descriptors = {
        1: tpf.Descriptor(base=0x00200000, w_log2=5, h_log2=5, max_lod=5, valid=True),
        2: tpf.Descriptor(base=0x00380000, w_log2=4, h_log2=4, max_lod=3, valid=True),
    }
    streams = [
        Stream(0x101, 1, u=texels(40), v=texels(300), du=texels(3), dv=0,
               gradients=(0x500, 0, 0, 0x100)),
        Stream(0x2C7, 1, u=texels(900), v=texels(80), du=-texels(2), dv=texels(0.5),
               gradients=(-0x400, 0x080, 0x020, 0x100)),
        Stream(0x342, 2, u=texels(60), v=texels(20), du=0, dv=texels(2.5),
               gradients=(0x100, 0x010, 0, 0x600)),
        Stream(0x0E5, 2, u=texels(100), v=texels(100), du=texels(2), dv=texels(2),
               gradients=(0x300, 0x300, -0x080, 0x080)),
    ]
    quads = []
    for index in range(320):
        stream = streams[index % len(streams)]
        if index == 200:
            # stream 2 turns back along v
            streams[2].dv = -texels(6)
            streams[2].gradients = (0x100, 0x010, 0, -0x600)
        if stream is streams[2] and index >= 200 and stream.v < texels(8):
            stream.dv = 0
        quads.append(stream.quad(rng.randrange(0, 32)))
    return descriptors, quads


def edges_and_mips(rng):
    descriptors = {
        3: tpf.Descriptor(base=0x00400000, w_log2=1, h_log2=1, max_lod=2, valid=True),
        4: tpf.Descriptor(base=0xFFFFFF80, w_log2=0, h_log2=2, max_lod=1, valid=True),
    }
    quads = []

    # along x at every level, past the right edge and past MAX_LOD
    for level in range(4):
        stream = Stream(0x300 + level, 3, u=texels(8 << level), v=texels((20 + 4 * level) << level),
                        du=texels(1 << level), dv=0, lod=(level << 4) | rng.randrange(16),
                        gradients=(0x400 << level, 0, 0, 0x100 << level))
        quads += [stream.quad() for _ in range(45)]

    # along -x to the left edge
    stream = Stream(0x3A0, 3, u=texels(60), v=texels(36), du=-texels(1), dv=0,
                    gradients=(-0x500, 0, 0, 0x100))
    quads += [stream.quad() for _ in range(50)]

    # along +y across tile rows, addresses wrapping past 2^32
    stream = Stream(0x3B0, 4, u=texels(14), v=texels(4), du=0, dv=texels(1),
                    gradients=(0x100, 0, 0x020, 0x400))
    quads += [stream.quad(rng.randrange(0, 16)) for _ in range(80)]
    return descriptors, quads


CASES = {
    "steady_x": steady_x,
    "interleaved_redirect": interleaved_redirect,
    "edges_and_mips": edges_and_mips,
}


# OUTPUT
def descriptor_table(descriptors):
    return [descriptors.get(n, tpf.Descriptor()) for n in range(tpf.DESCRIPTORS)]


def write_case(directory, descriptors, quads):
    table = descriptor_table(descriptors)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "desc.hex"), "w") as output:
        for descriptor in table:
            output.write(f"{descriptor.config_word():08x}{descriptor.base:08x}\n")
    with open(os.path.join(directory, "quads.hex"), "w") as output:
        for quad in quads:
            output.write(f"{quad.pack():040x}\n")
    blocks = tpf.predict_blocks(table, quads, LANES)
    with open(os.path.join(directory, "blocks.hex"), "w") as output:
        for address in blocks:
            output.write(f"{address:08x}\n")
    return table, blocks


def summary(table, quads):
    predictor = tpf.StreamPredictor(LANES)
    candidates = in_bounds = redirects = 0
    for quad in quads:
        prediction = predictor.step(quad)
        redirects += prediction.redirect
        for candidate in prediction.candidates:
            candidates += 1
            in_bounds += tpf.candidate_address(table, candidate) is not None
    return candidates, in_bounds, redirects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    for name, build in CASES.items():
        rng = random.Random(name)
        descriptors, quads = build(rng)
        table, blocks = write_case(os.path.join(arguments.out, name), descriptors, quads)
        candidates, in_bounds, redirects = summary(table, quads)
        print(f"{name}: {len(quads)} quads, {candidates} candidates, {in_bounds} in bounds, "
              f"{len(blocks)} blocks, {redirects} redirects")


if __name__ == "__main__":
    main()
