#!/usr/bin/env python3
"""Sign-off configuration of one grid variant of the compact top: power and IR drop alone."""
import argparse

HEAD = '''include = ["signoff/rxdsp_compact.limits.toml", "signoff/rxdsp_shared.toml"]
design = "designs/rxdsp_compact.json"

[files]
synth = "build/rxdsp_compact/synth.v"
def = "{def_file}"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp.sdc"]
vars = {{ RXDSP_GRADE = "compact" }}

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp.sdc"]
vars = {{ RXDSP_GRADE = "compact" }}

[[macro]]
name = "rxdsp_tile"
lef = "build/rxdsp_tile_compact/views/rxdsp_tile.lef"
gds = "build/rxdsp_tile_compact/final.gds"
lib = {{ slow = "build/rxdsp_tile_compact/views/rxdsp_tile_SS.lib", typical = "build/rxdsp_tile_compact/views/rxdsp_tile_TT.lib", fast = "build/rxdsp_tile_compact/views/rxdsp_tile_FF.lib" }}

'''


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("sources", help="the output of scripts/bump_sources.py for that DEF")
    parser.add_argument("out")
    parser.add_argument("--tile-mw", type=float, required=True)
    args = parser.parse_args()
    body = open(args.sources).read()
    if "[power]\n" not in body:
        raise SystemExit(f"grid_study: {args.sources} has no [power] table")
    body = body.replace("[power]\n", f"[power]\nmacro_mw.rxdsp_tile = {args.tile_mw}\n", 1)
    with open(args.out, "w") as out:
        out.write(HEAD.format(def_file=args.def_file) + body)


if __name__ == "__main__":
    main()
