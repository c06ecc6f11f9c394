#!/usr/bin/env python3
"""Beats and expected tiles of the input for the shared test cases, from the reference model.

Writes NAME.beats (tuser, tlast, tdata, the committed WINDOW_TILES when the beat
arrives, and whether the model flags a framing error on it) and NAME.tiles (the
queue entry, index, flags and beats of every tile, in order) into OUT_DIR.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import tni_model  # noqa: E402

CASES = ["short", "framing", "backtoback", "windows1", "pbch"]


class InputOnly(tni_model.Block):
    """The model's framing and windows, without the tile arithmetic."""

    def __init__(self):
        super().__init__()
        self.beats = []
        self.tiles = []

    def beat(self, tuser, tlast, tdata):
        window_tiles = self.committed["window_tiles"]
        self.framing = False
        super().beat(tuser, tlast, tdata)
        self.beats.append((tuser, tlast, tdata, window_tiles, int(self.framing)))

    def finish_tile(self, window):
        settings = window["settings"]
        index = len(window["tiles"])
        last = int(index == settings["window_tiles"] - 1)
        self.tiles.append((window["entry"], index, int(index == 0), last, list(window["beats"])))
        window["tiles"].append(None)
        window["beats"] = []


def main():
    out_dir = sys.argv[1]
    case_dir = os.path.join(os.path.dirname(__file__), "..", "..", "cases")
    os.makedirs(out_dir, exist_ok=True)
    for name in CASES:
        with open(os.path.join(case_dir, name + ".stim")) as stim:
            commands = [line for line in stim if line.strip() and not line.startswith("#")]
        block = InputOnly()
        for line in commands:
            command = tni_model.parse_command(line)
            if command[0] == "W":
                block.write(command[1], command[2])
            elif command[0] == "B":
                block.beat(command[1], command[2], command[3])
            elif command[0] == "E":
                break
        with open(os.path.join(out_dir, name + ".beats"), "w") as beats:
            for tuser, tlast, tdata, window_tiles, framing in block.beats:
                beats.write("%d %d %016x %d %d\n" % (tuser, tlast, tdata, window_tiles, framing))
        with open(os.path.join(out_dir, name + ".tiles"), "w") as tiles:
            for entry, index, first, last, data in block.tiles:
                tiles.write("%d %d %d %d %s\n" % (entry, index, first, last,
                                                  " ".join("%016x" % word for word in data)))


if __name__ == "__main__":
    main()
