#!/usr/bin/env python3
"""Exit 0 when a replayed block equals the finished one, by the tool's block digest."""
import json
import sys

finished = json.load(open(sys.argv[1]))
replayed = json.load(open(sys.argv[2]))
for name, data in (("finish report", finished), ("replay report", replayed)):
    if not data.get("digest"):
        sys.exit(f"same_block: the {name} has no block digest")
if replayed.get("rejected", 1):
    sys.exit(f"same_block: {replayed.get('rejected')} records were rejected on the same block")
if finished["digest"] != replayed["digest"]:
    sys.exit(f"same_block: finished {finished['digest']} and replayed {replayed['digest']} differ")
print(f"same_block: identical ({finished['digest']}), {replayed['applied']} records applied")
