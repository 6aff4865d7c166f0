#!/usr/bin/env python3
"""Replay a case file's stimulus through the reference model and check its expected records."""

import argparse
import sys

from lpa_model import (
    LANES, MASK128, MASK192, OP_DROPS, OP_END, OP_FRAGMENT, OP_PALETTE, OP_PIXEL, OP_SURFACE,
    QUADS, LpaModel, opcode_of, read_records, unpack_pixel)

CHANNEL_NAMES = ("red", "green", "blue")


class CaseStreams:
    def __init__(self):
        self.palette = []
        self.surface = []
        self.fragment_tiles = []
        self.pixels = []
        self.drop_checks = []


def split_streams(records):
    """Sort records into the bench's three streams, checking the file's layout on the way."""
    streams = CaseStreams()
    errors = []
    open_tile = []
    ended = False
    for index, record in enumerate(records):
        opcode = opcode_of(record)
        if ended:
            errors.append(f"record {index}: follows END")
            break
        if opcode == OP_PALETTE:
            if streams.surface or streams.fragment_tiles or open_tile or streams.pixels:
                errors.append(f"record {index}: palette record after traffic")
            streams.palette.append(((record >> 240) & 0xF, (record >> 32) & 0xFFFFFFFF, record & 0xFFFFFFFF))
        elif opcode == OP_SURFACE:
            streams.surface.append(record & MASK128)
        elif opcode == OP_FRAGMENT:
            keep = (record >> 128) & 3
            open_tile.append((record & MASK128, keep))
            if (record >> 130) & 1:
                streams.fragment_tiles.append(open_tile)
                open_tile = []
        elif opcode == OP_PIXEL:
            last = (record >> 192) & 1
            if last != (len(streams.pixels) % QUADS == QUADS - 1):
                errors.append(f"record {index}: pix_last is {last} on quad {len(streams.pixels) % QUADS}")
            streams.pixels.append(record & MASK192)
        elif opcode == OP_DROPS:
            streams.drop_checks.append((len(streams.pixels), record & MASK128))
        elif opcode == OP_END:
            ended = True
        else:
            errors.append(f"record {index}: unknown opcode {opcode:#04x}")

    tiles = len(streams.fragment_tiles)
    if not ended:
        errors.append("no END record")
    if open_tile:
        errors.append(f"{len(open_tile)} fragment beats after the last frag_last")
    if tiles == 0:
        errors.append("no tile")
    if len(streams.surface) != QUADS * tiles:
        errors.append(f"{len(streams.surface)} surface beats for {tiles} tiles")
    if len(streams.pixels) != QUADS * tiles:
        errors.append(f"{len(streams.pixels)} expected pixel beats for {tiles} tiles")
    for position, _ in streams.drop_checks:
        if position % QUADS:
            errors.append(f"drop check after pixel beat {position}, inside a tile")
    return streams, errors


def compare_quad(tile, quad, expected, actual):
    messages = []
    for lane in range(LANES):
        want = unpack_pixel(expected >> (48 * lane))
        got = unpack_pixel(actual >> (48 * lane))
        for channel, name in enumerate(CHANNEL_NAMES):
            if want[channel] != got[channel]:
                messages.append(f"tile {tile} quad {quad} lane {lane} {name}: "
                                f"expected {want[channel]:#06x}, model {got[channel]:#06x}")
    return messages


def compare_drops(tile, expected, actual):
    messages = []
    for lane in range(LANES):
        want = (expected >> (32 * lane)) & 0xFFFFFFFF
        got = (actual >> (32 * lane)) & 0xFFFFFFFF
        if want != got:
            messages.append(f"after tile {tile} lane {lane} drops: expected {want}, model {got}")
    return messages


def check_records(records):
    """Return a list of mismatches and layout errors; empty when the case agrees with the model."""
    streams, errors = split_streams(records)
    if errors:
        return errors

    model = LpaModel()
    for color_class, rg_word, b_word in streams.palette:
        model.write_palette(color_class, rg_word, b_word)

    messages = []
    for tile, beats in enumerate(streams.fragment_tiles):
        model.load_surface(streams.surface[QUADS * tile:QUADS * (tile + 1)])
        for frag_data, frag_keep in beats:
            model.fragment_beat(frag_data, frag_keep)
        expected = streams.pixels[QUADS * tile:QUADS * (tile + 1)]
        for quad, actual in enumerate(model.drain()):
            messages += compare_quad(tile, quad, expected[quad], actual)
        for position, drop_word in streams.drop_checks:
            if position == QUADS * (tile + 1):
                messages += compare_drops(tile, drop_word, model.drop_word())
    return messages


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", metavar="CASE.hex")
    parser.add_argument("--show", type=int, default=20, help="mismatches printed per file")
    args = parser.parse_args(argv)

    failed = 0
    for path in args.cases:
        messages = check_records(read_records(path))
        for message in messages[:args.show]:
            print(f"{path}: {message}")
        if messages:
            failed += 1
            print(f"FAIL {path}: {len(messages)} mismatches")
        else:
            print(f"PASS {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
