#!/usr/bin/env python3
# usage: eco/copy_design.py COPY
# a file that the copy holds is taken from the copy, and every other one from the project

import json
import os
import sys


def main():
    copy = sys.argv[1]
    path = os.path.join(copy, "design.json")
    with open(path) as file:
        design = json.load(file)

    def moved(name):
        inside = os.path.join(copy, name)
        return inside if os.path.isfile(inside) else name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
