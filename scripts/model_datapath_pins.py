#!/usr/bin/env python3
"""Give a partition model's asynchronous inputs setup arcs without clock insertion.

Usage: model_datapath_pins.py MODEL IDEAL_MODEL PIN [PIN ...]

MODEL is a timing model written with the partition's clocks propagated.
IDEAL_MODEL is the same partition's model written in the same session with
its clocks ideal. For each named pin, every setup arc of MODEL is replaced,
in place, by the ideal model's setup arc of the same clock, so that it holds
the data path to the first synchronizer flop and that flop's setup time,
without the clock insertion that a propagated-clock arc takes off. These
pins carry only crossing bounds that ignore clock latency, which can't take
an insertion off an arc (integration notes, "Hand-off views"). Hold arcs and
the rest of the pin stay as the propagated model has them.

The table templates that the new arcs use are copied from the ideal model
under names of their own, since both models number their templates apart.

The script fails when a pin is missing from either model or appears twice,
when the two models' setup arcs of a pin name different clocks, or when a
pin has no setup arc.
"""
import re
import sys


def fail(message):
    raise SystemExit(f"FAIL model_datapath_pins: {message}")


def group_end(text, brace):
    """Index just past the group whose opening brace is at text[brace]."""
    depth = 0
    for i in range(brace, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
    fail("unbalanced braces")


def find_pin(text, pin, where):
    pattern = re.compile(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin))
    hits = list(pattern.finditer(text))
    if len(hits) != 1:
        fail(f"pin {pin} found {len(hits)} times in {where}")
    return hits[0].start(), group_end(text, hits[0].end() - 1)


def setup_arcs(group):
    """{related clock: (start, end)} of the setup timing groups in a pin group."""
    arcs = {}
    for hit in re.finditer(r"\btiming\s*\(\s*\)\s*\{", group):
        start, end = hit.start(), group_end(group, hit.end() - 1)
        body = group[start:end]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
        clock = re.search(r"related_pin\s*:\s*\"?([\w\[\]]+)", body)
        if kind and kind.group(1).startswith("setup_"):
            if not clock:
                fail("setup arc without related_pin")
            key = (clock.group(1), kind.group(1))
            if key in arcs:
                fail(f"two setup arcs of {key}")
            arcs[key] = (start, end)
    return arcs


def templates(text):
    """{name: definition} of the table templates of a library."""
    found = {}
    for hit in re.finditer(r"\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        found[hit.group(1)] = text[hit.start():group_end(text, hit.end() - 1)]
    return found


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    model, ideal, pins = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(model) as f:
        text = f.read()
    with open(ideal) as f:
        ideal_text = f.read()
    ideal_templates = templates(ideal_text)
    used = set()
    replaced = 0
    for pin in pins:
        i0, i1 = find_pin(ideal_text, pin, ideal)
        ideal_group = ideal_text[i0:i1]
        ideal_arcs = setup_arcs(ideal_group)
        m0, m1 = find_pin(text, pin, model)
        group = text[m0:m1]
        arcs = setup_arcs(group)
        if not arcs:
            fail(f"pin {pin} has no setup arc in {model}")
        if set(arcs) != set(ideal_arcs):
            fail(f"pin {pin}: setup arcs {sorted(arcs)} in {model}, {sorted(ideal_arcs)} in {ideal}")
        # Replace from the end of the group, so that earlier offsets hold.
        for key in sorted(arcs, key=lambda k: arcs[k][0], reverse=True):
            s0, s1 = arcs[key]
            new = ideal_group[ideal_arcs[key][0]:ideal_arcs[key][1]]
            for name in set(re.findall(r"\((template_\w+)\)", new)):
                if name not in ideal_templates:
                    fail(f"template {name} not defined in {ideal}")
                used.add(name)
            new = re.sub(r"\((template_\w+)\)", r"(ideal_clocks_\1)", new)
            note = f"/* setup arc to {key[0]} written with ideal clocks, for a crossing bound that ignores clock latency */\n        "
            group = group[:s0] + note + new + group[s1:]
            replaced += 1
        text = text[:m0] + group + text[m1:]
    # The copied templates go after the model's own.
    own = list(re.finditer(r"\blu_table_template\s*\(\s*\w+\s*\)\s*\{", text))
    if not own:
        fail(f"no table template in {model}")
    at = group_end(text, own[-1].end() - 1)
    copies = "".join("\n  " + re.sub(r"\((template_\w+)\)", r"(ideal_clocks_\1)", ideal_templates[name], count=1)
                     for name in sorted(used))
    text = text[:at] + copies + text[at:]
    with open(model, "w") as f:
        f.write(text)
    print(f"model_datapath_pins: {model}: {replaced} setup arcs of {len(pins)} pins "
          f"({' '.join(pins)}) from the ideal-clock model, {len(used)} templates copied")


if __name__ == "__main__":
    main()
