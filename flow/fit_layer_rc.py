#!/usr/bin/env python3
# Kingpost layer RC fit

import argparse
import csv
import re
import sys

import numpy as np

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIA_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]


def read_nets(path):
    with open(path) as stream:
        return {row["net"]: row for row in csv.DictReader(stream)}


def read_endpoints(path):
    with open(path) as stream:
        return {row["endpoint"]: float(row["slack_ps"]) for row in csv.DictReader(stream)}


def read_platform_rc(path):
    layers = {}
    pattern = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+(.*)")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.strip())
            if not match:
                continue
            values = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(3)))
            layers[match.group(2)] = {key: float(value) for key, value in values.items()}
    return layers


def percentile_line(label, values):
    values = np.asarray(values)
    return (f"{label:<34s} n {len(values):6d}  median {np.median(values):+8.2f}  "
            f"p10 {np.percentile(values, 10):+8.2f}  p90 {np.percentile(values, 90):+8.2f}  "
            f"p90 of size {np.percentile(np.abs(values), 90):7.2f}")


def paired_nets(extracted, estimate):
    names = sorted(set(extracted) & set(estimate))
    missing = len(set(extracted) - set(estimate))
    return names, missing


def fit(arguments):
    extracted = read_nets(arguments.extracted)
    estimate = read_nets(arguments.estimate)
    platform = read_platform_rc(arguments.platform_rc)
    names, missing = paired_nets(extracted, estimate)
    print(f"fit_layer_rc: {len(names)} nets in both, {missing} extracted nets without a global route")
    if len(names) < 1000:
        sys.exit("fit_layer_rc: too few matched nets to fit")

    # Gather the global-route lengths, via counts and extracted figures
    lengths = np.array([[float(estimate[name][f"{layer}_um"]) for layer in SIGNAL_LAYERS]
                        for name in names])
    vias = np.array([[float(estimate[name][f"{via}_count"]) for via in VIA_LAYERS]
                     for name in names])
    extracted_res = np.array([float(extracted[name]["resistance_ohm"]) for name in names])
    extracted_cap = np.array([float(extracted[name]["capacitance_ff"]) for name in names])
    routed = lengths.sum(axis=1) > 0
    print(f"fit_layer_rc: {routed.sum()} nets with a global route on M2 to M7")

    # Fit capacitance per unit length with no intercept, as correlateRC.py does
    cap_per_um, *_ = np.linalg.lstsq(lengths[routed], extracted_cap[routed], rcond=None)
    predicted = lengths[routed] @ cap_per_um
    cap_r2 = 1 - ((extracted_cap[routed] - predicted) ** 2).sum() / \
        ((extracted_cap[routed] - extracted_cap[routed].mean()) ** 2).sum()

    # Fit resistance per unit length and per via together. Nets without
    # extracted resistance are left out, as correlateRC.py leaves them.
    resistive = routed & (extracted_res > 0)
    terms = np.hstack([lengths, vias])[resistive]
    res_coefficients, *_ = np.linalg.lstsq(terms, extracted_res[resistive], rcond=None)
    via_fitted = all(coefficient > 0 for coefficient in res_coefficients[len(SIGNAL_LAYERS):]
                     if coefficient != 0)

    # Keep the platform's via resistance when the joint fit gives a
    # negative via, and fit the layers alone on what the vias leave
    if not via_fitted:
        print("fit_layer_rc: joint via fit has a negative via, keeping the platform vias")
        via_res = np.array([platform[via]["resistance"] * 1000 for via in VIA_LAYERS])
        remainder = extracted_res[resistive] - vias[resistive] @ via_res
        res_per_um, *_ = np.linalg.lstsq(lengths[resistive], remainder, rcond=None)
    else:
        res_per_um = res_coefficients[:len(SIGNAL_LAYERS)]
        via_res = res_coefficients[len(SIGNAL_LAYERS):]
    predicted = lengths[resistive] @ res_per_um + vias[resistive] @ via_res
    res_r2 = 1 - ((extracted_res[resistive] - predicted) ** 2).sum() / \
        ((extracted_res[resistive] - extracted_res[resistive].mean()) ** 2).sum()
    print(f"fit_layer_rc: capacitance R2 {cap_r2:.4f} on {routed.sum()} nets, "
          f"resistance R2 {res_r2:.4f} on {resistive.sum()} nets")

    # Report each layer against the platform
    print(f"{'layer':<6s} {'R ohm/um':>10s} {'platform':>10s} {'C fF/um':>10s} {'platform':>10s}")
    for index, layer in enumerate(SIGNAL_LAYERS):
        print(f"{layer:<6s} {res_per_um[index]:10.3f} {platform[layer]['resistance'] * 1000:10.3f} "
              f"{cap_per_um[index]:10.4f} {platform[layer]['capacitance']:10.4f}")
    for index, via in enumerate(VIA_LAYERS):
        if vias[:, index].sum() > 0:
            print(f"{via:<6s} {via_res[index]:10.2f} {platform[via]['resistance'] * 1000:10.2f} ohm per via")

    # Scale the fitted resistance by the factor that brings the critical
    # endpoints' slack on the estimate to the extracted slack. The net fit
    # matches each net's total resistance, but the estimate's tree joins the
    # pins through the gcell centres, so its Elmore delay to a far load runs
    # short even when the total agrees.
    res_per_um = res_per_um * arguments.resistance_scale
    via_res = via_res * arguments.resistance_scale

    if any(value <= 0 for value in list(res_per_um) + list(cap_per_um)):
        sys.exit("fit_layer_rc: a layer fitted to zero or less, layer RC not written")

    # Write the generated file
    with open(arguments.output, "w") as stream:
        stream.write(f"# Generated by flow/fit_layer_rc.py from run {arguments.run}, do not edit\n")
        stream.write(f"# Global routes of {arguments.grt_name} against the extracted wires of "
                     f"{arguments.spef_name}, {routed.sum()} nets, "
                     f"capacitance R2 {cap_r2:.3f}, resistance R2 {res_r2:.3f}, "
                     f"resistance scaled by {arguments.resistance_scale:.3f}\n")
        for index, layer in enumerate(SIGNAL_LAYERS):
            stream.write(f"set_layer_rc -layer {layer} -resistance {res_per_um[index] / 1000:.5E} "
                         f"-capacitance {cap_per_um[index]:.5E}\n")
        for index, via in enumerate(VIA_LAYERS):
            if vias[:, index].sum() > 0:
                stream.write(f"set_layer_rc -via {via} -resistance {via_res[index] / 1000:.5E}\n")
    print(f"fit_layer_rc: wrote {arguments.output}")


def compare(arguments):
    extracted = read_nets(arguments.extracted)
    extracted_slack = read_endpoints(arguments.extracted_endpoints)
    for label, nets_path, endpoints_path in zip(arguments.labels, arguments.estimates,
                                                 arguments.estimate_endpoints):
        estimate = read_nets(nets_path)
        names, missing = paired_nets(extracted, estimate)
        print(f"compare: {label}, {len(names)} nets in both, {missing} missing")

        # Compare net capacitance, estimate against extracted
        groups = {"all nets over 1 fF": [], "nets of 5 to 20 fF": [], "nets of 8 or more loads": []}
        for name in names:
            reference = float(extracted[name]["capacitance_ff"])
            value = float(estimate[name]["capacitance_ff"])
            fanout = int(extracted[name]["fanout"])
            if reference > 1:
                error = 100 * (value - reference) / reference
                groups["all nets over 1 fF"].append(error)
                if 5 <= reference <= 20:
                    groups["nets of 5 to 20 fF"].append(error)
                if fanout >= 8:
                    groups["nets of 8 or more loads"].append(error)
        for group, errors in groups.items():
            print(percentile_line(f"  {group} (%)", errors))

        # Compare endpoint slack, estimate minus extracted
        estimate_slack = read_endpoints(endpoints_path)
        differences = [estimate_slack[name] - slack for name, slack in extracted_slack.items()
                       if name in estimate_slack]
        if len(differences) != len(extracted_slack):
            sys.exit(f"compare: {len(extracted_slack) - len(differences)} endpoints without a slack")
        print(percentile_line("  endpoint slack, est - ext (ps)", differences))


def main():
    parser = argparse.ArgumentParser(description="Fit layer RC to extraction")
    commands = parser.add_subparsers(dest="command", required=True)
    fitter = commands.add_parser("fit")
    fitter.add_argument("--extracted", required=True)
    fitter.add_argument("--estimate", required=True)
    fitter.add_argument("--platform-rc", required=True)
    fitter.add_argument("--output", required=True)
    fitter.add_argument("--run", required=True)
    fitter.add_argument("--grt-name", required=True)
    fitter.add_argument("--spef-name", required=True)
    fitter.add_argument("--resistance-scale", type=float, default=1.0)
    comparer = commands.add_parser("compare")
    comparer.add_argument("--extracted", required=True)
    comparer.add_argument("--extracted-endpoints", required=True)
    comparer.add_argument("--labels", nargs="+", required=True)
    comparer.add_argument("--estimates", nargs="+", required=True)
    comparer.add_argument("--estimate-endpoints", nargs="+", required=True)
    arguments = parser.parse_args()
    if arguments.command == "fit":
        fit(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
