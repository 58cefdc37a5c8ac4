#!/usr/bin/env python3
"""Prints the RTL files of a design description, one a line."""

import json
import sys

with open(sys.argv[1]) as description:
    print("\n".join(json.load(description)["files"]))
