#!/usr/bin/env python3
# ============================================================================
# liberty_note.py : header note of a hand-off timing model
# ============================================================================

import argparse
import re
import sys

def main():
    parser = argparse.ArgumentParser(description="Copy a timing model and state its sources in its header.")
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--corner", required=True, choices=["slow", "fast", "typical"])
    parser.add_argument("--source", required=True, help="database and parasitics the model comes from")
    args = parser.parse_args()

    with open(args.model) as handle:
        text = handle.read()

    conditions = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"{key}\s*:\s*([-\d.]+)\s*;", text)
        if not match:
            sys.exit(f"liberty_note.py: {args.model} has no {key}")
        conditions[key] = float(match.group(1))

    # The generator leaves the library's comment empty
    note = (f"Timing model at the {args.corner} corner ({conditions['nom_voltage']:g} V, "
            f"{conditions['nom_temperature']:g} C), from {args.source}. Timing through the bank "
            f"SRAM (fakeram_256x128) rests on its typical-only Liberty view, so arcs that involve it "
            f"are estimates at this corner.")
    text, count = re.subn(r'comment\s*:\s*"[^"]*"\s*;', f'comment : "{note}" ;', text, count=1)
    if count != 1:
        sys.exit(f"liberty_note.py: {args.model} has no library comment to fill")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
