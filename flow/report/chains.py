#!/usr/bin/env python3
"""Scan chains of the final netlists: length, ends and flops of each chain."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "tests" / "sim"))
import scan_chains  # noqa: E402


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--top", default="qfm_top")
    arguments.add_argument("--run", required=True, help="name of the run that made the netlists")
    arguments.add_argument("--summary", required=True, help="one line a chain")
    arguments.add_argument("--flops", required=True, help="one line a flop, for the domain trace")
    arguments.add_argument("netlists", nargs="+")
    options = arguments.parse_args()

    try:
        modules = scan_chains.parse(options.netlists)
        if options.top not in modules:
            raise scan_chains.NetlistError(f"no module {options.top}")
        scan_chains.index_drivers(modules)
        top = modules[options.top]
        chains = sorted(scan_chains.bit_indices(top.ranges["scan_out"]))
        memo = {}
        results = []
        for chain in chains:
            flops, inversions, source = scan_chains.trace(modules, options.top, f"scan_out[{chain}]", memo)
            if source != f"scan_in[{chain}]":
                raise scan_chains.NetlistError(f"scan_out[{chain}] is fed from {source}")
            if not flops:
                raise scan_chains.NetlistError(f"chain {chain} holds no flop")
            results.append((chain, flops, inversions))

        # Every scan flop on exactly one chain
        on_chains = [flop for chain, flops, inversions in results for flop in flops]
        total = scan_chains.count_scan_flops(modules, options.top, {})
        if len(set(on_chains)) != len(on_chains) or len(on_chains) != total:
            raise scan_chains.NetlistError(f"{len(on_chains)} flops on chains, {total} scan flops in {options.top}")
    except (scan_chains.NetlistError, KeyError, ValueError, OSError) as error:
        print(f"chains: {error}")
        return 1

    with open(options.summary, "w") as handle:
        handle.write(f"# run {options.run}: chain, flops, inverted, scan in, scan out, first and last flop\n")
        for chain, flops, inversions in results:
            handle.write(f"{chain}\t{len(flops)}\t{inversions % 2}\tscan_in[{chain}]\tscan_out[{chain}]"
                         f"\t{flops[0]}\t{flops[-1]}\n")
    with open(options.flops, "w") as handle:
        handle.write(f"# run {options.run}: chain and flop\n")
        for chain, flops, inversions in results:
            for flop in flops:
                handle.write(f"{chain}\t{flop}\n")
    print(f"chains: {len(results)} chains, {len(on_chains)} of {total} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
