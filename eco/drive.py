#!/usr/bin/env python3
# Load limits of the spare outputs

import argparse

from taps import load_limit, read_drive

SPARE_OUTPUTS = {"buf_2": "X", "inv_2": "Y", "nand2_2": "Y", "nor2_2": "Y", "mux2_2": "X"}


def main():
    parser = argparse.ArgumentParser(description="largest load of each spare output at the slew margin")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--slew", type=float, default=1.2, help="output slew margin, ns")
    parser.add_argument("--input-slew", type=float, default=1.0, help="input slew assumed, ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Take the slew tables of the slow corner, as for the tapped nets
    drive = read_drive(args.liberty)
    with open(args.output, "w") as handle:
        handle.write("master\tpin\tlimit_pf\tinput_pf\n")
        for short, pin in SPARE_OUTPUTS.items():
            master = f"sky130_fd_sc_hd__{short}"
            if master not in drive:
                raise SystemExit(f"drive: {master} is not in {args.liberty}")
            limit = load_limit(drive, master, pin, args.input_slew, args.slew)
            inputs = max(drive[master]["capacitance"].values())
            handle.write(f"{master}\t{pin}\t{limit:.4f}\t{inputs:.4f}\n")
            print(f"drive: {short}/{pin} at most {limit:.4f} pF for {args.slew} ns, inputs up to {inputs:.4f} pF")


if __name__ == "__main__":
    main()
