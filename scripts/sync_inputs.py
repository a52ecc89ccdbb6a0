#!/usr/bin/env python3
# Content copies of the build's inputs

import filecmp
import os
import shutil
import sys

# Copy each input file under the folder given first, but only where the copy
# is missing or differs. Make rules name the copies as prerequisites, so a
# copy's date moves only when the content does, and a fresh checkout redoes
# no stage whose inputs are unchanged.
target = sys.argv[1]
copied = 0
count = 0
for root in sys.argv[2:]:
    names = [root] if os.path.isfile(root) else [
        os.path.join(folder, name)
        for folder, subfolders, files in os.walk(root)
        if "__pycache__" not in folder
        for name in files
    ]
    for name in names:
        count += 1
        copy = os.path.join(target, name)
        if os.path.isfile(copy) and filecmp.cmp(name, copy, shallow=False):
            continue
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(name, copy)
        copied += 1
print(f"sync_inputs: {copied} of {count} inputs copied to {target}")
