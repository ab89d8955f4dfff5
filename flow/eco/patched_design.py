import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

design = json.load(open(os.path.join(args.source, args.design)))


# paths that the copy holds are taken from it, the rest stay at the project's root
def moved(path):
    copied = os.path.join(args.source, path)
    return copied if os.path.exists(copied) else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
