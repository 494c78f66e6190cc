#!/usr/bin/env python3
"""Small strict antenna reports for the self-test."""

import argparse
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def categories():
    rows = [("Ant.a", "7.1 Ant.a: Max. ratio of GatPoly over field oxide area to connected Gate area: 200.0"),
            ("Ant.c", "7.1 Ant.c: Max. ratio of Cont area to connected Gate area: 20.0")]
    for layer in METALS:
        rows.append((f"Ant.b_{layer}", f"7.1 Ant.b_{layer}: Max. ratio of cumulative {layer} area to connected "
                                       f"Gate area (without protection diode) = 200.0."))
        rows.append((f"Ant.e_{layer}", f"7.1 Ant.e_{layer}: Max. ratio of cumulative {layer} area to connected "
                                       f"Gate area (with protection diode) = 20000.0."))
    for layer in VIAS:
        rows.append((f"Ant.d_{layer}", f"7.1 Ant.d_{layer}: Max. ratio of cumulative {layer} area to connected "
                                       f"Gate area (without protection diode) = 20.0."))
        rows.append((f"Ant.f_{layer}", f"7.1 Ant.f_{layer}: Max. ratio of cumulative {layer} area to connected "
                                       f"Gate area (with protection diode) = 500.0."))
    rows += [("Ant.g", "7.1 Ant.g: Minimum Size of protection diode (µm²): 0.16"),
             ("Ant.h", "7.1. Ant.h: dantenna in NWell not allowed."),
             ("Ant.i", "7.1. Ant.i: dpantenna in PWell not allowed.")]
    text = ""
    for name, description in rows:
        text += (f"  <category>\n   <name>{name}</name>\n   <description>{description}</description>\n"
                 f"   <categories>\n   </categories>\n  </category>\n")
    return text


def gate_items(x, y, metal3_ratio, value_format="float"):
    """Items of one gate whose charge is collected on Metal3, marked from Metal3 up."""
    ratios = {"m1_ratio": 0.72, "v1_ratio": 0.2, "m2_ratio": 0.81, "v2_ratio": 0.2, "m3_ratio": metal3_ratio,
              "v3_ratio": 0.4, "m4_ratio": 0.0, "v4_ratio": 0.0, "m5_ratio": 0.0, "tv1_ratio": 0.0,
              "tm1_ratio": 0.0, "tv2_ratio": 0.0, "tm2_ratio": 0.0, "has_diode": 0.0}
    sums = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
    singles = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
    text = ""
    total = 0.0
    for index, layer in enumerate(METALS):
        total += ratios[singles[index]]
        if index:
            ratios[sums[index]] = total
        if index < 2:
            continue
        for bottom, top in ((y, y + 0.84), (y + 1.87, y + 2.42)):
            values = [f"polygon: ({x:.2f},{bottom:.2f};{x:.2f},{top:.2f};{x + 0.13:.2f},{top:.2f};"
                      f"{x + 0.13:.2f},{bottom:.2f})"]
            values += [f"[#{name}] {value_format}: {value:.9g}" for name, value in ratios.items()]
            text += ("  <item>\n   <tags/>\n   <category>'Ant.b_" + layer + "'</category>\n   <cell>pgc_top</cell>\n"
                     "   <visited>false</visited>\n   <multiplicity>1</multiplicity>\n   <comment/>\n   <image/>\n"
                     "   <values>\n" + "".join(f"    <value>{value}</value>\n" for value in values)
                     + "   </values>\n  </item>\n")
    return text


def report(items, with_categories=True):
    return ("<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database>\n <description>DRC Run Report at</description>\n"
            " <original-file/>\n <generator>drc: script='strict_antenna.drc'</generator>\n <top-cell>pgc_top</top-cell>\n"
            " <tags>\n </tags>\n"
            + (" <categories>\n" + categories() + " </categories>\n" if with_categories else "")
            + " <cells>\n  <cell>\n   <name>pgc_top</name>\n   <variant/>\n   <layout-name/>\n   <references>\n"
            "   </references>\n  </cell>\n </cells>\n <items>\n" + items + " </items>\n</report-database>\n")


def main():
    cases = {
        "over": lambda: report(gate_items(1200.0, 900.0, 228.5)),
        "within": lambda: report(gate_items(1200.0, 900.0, 208.5)),
        "truncated": lambda: report(gate_items(1200.0, 900.0, 208.5))[:-700],
        "unparsed": lambda: report(gate_items(1200.0, 900.0, 208.5, value_format="text")),
        "no_categories": lambda: report(gate_items(1200.0, 900.0, 208.5), with_categories=False),
    }
    parser = argparse.ArgumentParser(description="Write a small strict antenna report")
    parser.add_argument("case", choices=sorted(cases))
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.out, "w") as stream:
        stream.write(cases[args.case]())
    print(f"{args.case}: {args.out}")
    sys.exit(0)


if __name__ == "__main__":
    main()
