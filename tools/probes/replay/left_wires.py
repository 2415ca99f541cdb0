#!/usr/bin/env python3
"""Write a copy of a finish --replay run's change list with one more antenna record that
sets each net of a timer-refused chain of replayed wire records to the wire that undoing
the chain in its own order leaves: the wire before the chain's last record. Replaying the
copy shows whether those wires are all that the list is missing.

left_wires.py FINISHED_LIST OLD_LIST OUT_LIST"""
import json
import sys

finished_path, old_path, out_path = sys.argv[1:4]
lines = open(finished_path).read().splitlines()
header, records = lines[0], [json.loads(line) for line in lines[1:]]
old_ids = {json.loads(line).get("id") for line in open(old_path)}

# replayed wire records that the timer refused, by net, in list order
chains = {}
for record in records:
    if (record["stage"] == "antenna" and record["id"] in old_ids and record["status"] == "rejected"
            and record["reason"].startswith("replay:")):
        for net in record["after"].get("wires", {}):
            chains.setdefault(net, []).append(record)

expect, after = {}, {}
for net, chain in sorted(chains.items()):
    if len(chain) < 2:
        continue
    expect[net] = chain[0]["expect"]["wires"][net]
    after[net] = chain[-2]["after"]["wires"][net]
    print(f"{net}: {' '.join(r['id'] for r in chain)}: start {expect[net]}, "
          f"left {after[net]['digest']} (after {chain[-2]['id']})")

last = max(int(r["id"][1:]) for r in records if r["stage"] == "antenna")
extra = {"id": f"A{last + 1:06d}", "stage": "antenna", "kind": "reroute",
         "objects": {"nets": sorted(after)}, "expect": {"wires": expect},
         "after": {"wires": after}, "nets": sorted(after), "affected_nets": sorted(after),
         "depends_on": [], "timing": {}, "status": "applied", "reason": ""}
place = max(i for i, r in enumerate(records) if r["stage"] == "antenna") + 1
records.insert(place, extra)
with open(out_path, "w") as stream:
    stream.write(header + "\n")
    for record in records:
        stream.write(json.dumps(record, sort_keys=True, separators=(",", ":")) + "\n")
print(f"{extra['id']} inserted at line {place + 2} of {out_path}")
