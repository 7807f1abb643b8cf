# Counts of the stage logs

import argparse
import os
import re
import sys

# Lines that count cells, nets or area, or give a slack
COUNTING = re.compile(r"\b(Inserted|Removed|Resized|Found|Rebuilt|Swapped|Created|Moved|added|removed|area|slack)\b")
ORDER = ["floorplan", "pins", "pdn", "place", "cts", "route", "finish", "eco"]


def main():
    parser = argparse.ArgumentParser(description="Lines of the stage logs that count what each step changed")
    parser.add_argument("--logs", action="append", required=True, help="folder of stage logs, in flow order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sections = []
    for folder in args.logs:
        if not os.path.isdir(folder):
            print(f"stage logs: FAIL {folder} does not exist")
            return 1
        names = [name for name in os.listdir(folder) if name.endswith(".log")]
        names.sort(key=lambda name: (ORDER.index(name[:-4]) if name[:-4] in ORDER else len(ORDER), name))
        for name in names:
            lines = []
            with open(os.path.join(folder, name), errors="replace") as handle:
                for line in handle:
                    line = line.rstrip()
                    if COUNTING.search(line) and re.search(r"\d", line) and not line.startswith("wrote "):
                        if not lines or lines[-1] != line:
                            lines.append(line)
            if lines:
                sections.append((os.path.join(os.path.basename(os.path.normpath(folder)), name), lines))
    if not sections:
        print("stage logs: FAIL no log holds a counting line")
        return 1

    text = "Stage logs\n==========\n\nThe lines of each stage log that count cells, nets or area, or give a slack.\n\n"
    for name, lines in sections:
        text += f"{name}\n{'-' * len(name)}\n\n::\n\n" + "".join(f"    {line}\n" for line in lines) + "\n"
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stage_logs.rst"), "w") as handle:
        handle.write(text)
    print(f"stage logs: {sum(len(lines) for _, lines in sections)} lines of {len(sections)} logs in "
          f"{args.out}/stage_logs.rst")
    print("STAGE LOGS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
