#!/usr/bin/env python3
# Writes the mutated RTL copies for tests/mutants/run.sh: mutate.py SOURCE_ROOT OUT_DIR
"""Mutated copies of three modules, each a single edit of the file in rtl/."""

import sys
from pathlib import Path

DIGITS = 6
LANES = 2


class PatternError(Exception):
    pass


def edit(text, old, new):
    if text.count(old) != 1:
        raise PatternError(f"expected exactly one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


# sum_row of branch_pair with the bits in mask read as 1
def branch_sum_stuck(text, mask):
    return edit(text, "  assign total  = sum_row + carry_row;",
                f"  assign total  = (sum_row | WIDTH'({mask})) + carry_row;")


# One radix-4 digit of the midpoint in one lane, with the AND in its negative flag stuck
def booth_digit_stuck(text, lane, digit, value):
    start = text.index("  // Radix-4 digits {negative, one, two} of a signed 12-bit value")
    end = text.index("endfunction", start) + len("endfunction")
    stuck = edit(text[start:end], "booth_digits(input logic [11:0] value);",
                 "booth_digits_stuck(input logic [11:0] value, input int position);")
    stuck = edit(stuck, "negative[i] = bits[2 * i + 2] & ~(bits[2 * i + 1] & bits[2 * i]);",
                 f"negative[i] = bits[2 * i + 2] & ~((i == position) ? 1'b{value}"
                 " : (bits[2 * i + 1] & bits[2 * i]));")
    text = text[:end] + "\n\n" + stuck + text[end:]
    return edit(text, ": booth_digits(middle_scaled[c][11:0]);",
                f": (c == {lane}) ? booth_digits_stuck(middle_scaled[c][11:0], {digit})"
                " : booth_digits(middle_scaled[c][11:0]);")


# frame of deskew_buffer without its reset, in a module of its own name beside the original
def frame_unreset(text):
    text = edit(text, "      frame       <= 8'd0;\n", "")
    return edit(text, "module deskew_buffer (", "module deskew_buffer_mutant (")


def main(source_root, out_dir):
    rtl = Path(source_root) / "rtl"
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    branch = (rtl / "branch_pair.sv").read_text()
    detector = (rtl / "gardner_detector.sv").read_text()
    deskew = (rtl / "deskew_buffer.sv").read_text()

    (out / "m6.sv").write_text(branch_sum_stuck(branch, 2))
    (out / "c6.sv").write_text(branch_sum_stuck(branch, 128))
    for lane in range(LANES):
        for digit in range(DIGITS):
            (out / f"m12_{lane}{digit}.sv").write_text(booth_digit_stuck(detector, lane, digit, 0))
    (out / "c12.sv").write_text(booth_digit_stuck(detector, 0, 2, 1))
    (out / "m99.sv").write_text(frame_unreset(deskew))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: mutate.py SOURCE_ROOT OUT_DIR")
    try:
        main(sys.argv[1], sys.argv[2])
    except (PatternError, ValueError, OSError) as error:
        sys.exit(f"mutate.py: {error}")
