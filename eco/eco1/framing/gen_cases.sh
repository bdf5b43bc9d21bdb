#!/bin/sh
# Writes the case folders that the late change alters, with the copy's model, into the copy: the folder given, else
# the current one.
set -e
src=${1:-.}
cd "$src/model"
python3 gen_cases.py --out ../tests/cases --runs order
