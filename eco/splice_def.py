#!/usr/bin/env python3
"""Copies the wiring of the touched nets from the ECO's routing session into the edited layout."""

import argparse
import re
import sys


def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"error: no {name} section")
    return match


def entries(body):
    """Entries of a DEF section by name, each the text from its dash to its semicolon."""
    result = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.S | re.M):
        result[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return result, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="layout with the edits and the touched nets unrouted")
    parser.add_argument("--routed", required=True, help="routing session's DEF, with the touched nets routed")
    parser.add_argument("--touched", required=True, help="file of touched net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    touched = [line.strip() for line in open(args.touched) if line.strip()]

    def def_name(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    # Nets
    edited_nets = sections(edited, "NETS")
    routed_nets = sections(routed, "NETS")
    edited_entries, order = entries(edited_nets.group(2))
    routed_entries, _ = entries(routed_nets.group(2))
    copied = 0
    for name in touched:
        key = def_name(name)
        if key not in edited_entries:
            if key in routed_entries:
                sys.exit(f"error: net {name} is routed but not in the edited layout")
            continue
        if key not in routed_entries:
            sys.exit(f"error: touched net {name} is not among the routed nets")
        edited_entries[key] = routed_entries[key]
        copied += 1
    nets_body = "".join(edited_entries[name] + "\n" for name in order)
    text = edited[:edited_nets.start(2)] + nets_body + edited[edited_nets.end(2):]

    # Vias that the router made for the new wires
    if re.search(r"^VIAS ", routed, re.M):
        routed_vias, routed_order = entries(sections(routed, "VIAS").group(2))
        if re.search(r"^VIAS ", text, re.M):
            text_vias = sections(text, "VIAS")
            vias, via_order = entries(text_vias.group(2))
        else:
            vias, via_order = {}, []
        added = [name for name in routed_order if name not in vias]
        used = [name for name in added if re.search(rf"\s{re.escape(name)}\b", nets_body)]
        if used:
            for name in used:
                vias[name] = routed_vias[name]
                via_order.append(name)
            body = "".join(vias[name] + "\n" for name in via_order)
            if re.search(r"^VIAS ", text, re.M):
                text_vias = sections(text, "VIAS")
                text = text[:text_vias.start(1)] + str(len(via_order)) + text[text_vias.end(1):text_vias.start(2)] + body + text[text_vias.end(2):]
            else:
                place = re.search(r"^COMPONENTS ", text, re.M).start()
                text = text[:place] + f"VIAS {len(via_order)} ;\n{body}END VIAS\n\n" + text[place:]
        print(f"splice: {len(used)} vias added")

    open(args.out, "w").write(text)
    print(f"splice: wiring of {copied} nets copied, {len(touched) - copied} touched nets are not in the layout")


if __name__ == "__main__":
    main()
