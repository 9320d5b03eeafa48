#!/usr/bin/env python3
# ============================================================================
# run_mbist.py
# MBIST simulation of a netlist, with an optional bank fault
# ============================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PACKETS = HERE.parent / "cases" / "packet_stream.txt"
BANK_MODEL = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
FAULT_ADDRESS = 300
FAULT_BIT = 17


# A check that cannot run exits 2, so that a demonstration of a failing
# input is not satisfied by a broken setup.
def fail(message):
    print(f"MBIST FAIL: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Faulty bank model
# ----------------------------------------------------------------------------

# The copy reads one bit of one word as 1, a cell stuck at 1, in the bank
# instances whose path contains the given text. Every other bank is left
# good, so the check shows that a single bank's fault reaches the pin.
FAULT_CODE = """
reg fault_on;

initial begin : fault_select
    string path;
    fault_on = 1'b0;
    path = $sformatf("%m");
    for (int i = 0; i + {length} <= path.len(); i++)
        if (path.substr(i, i + {length} - 1) == "{bank}")
            fault_on = 1'b1;
    if (fault_on)
        $display("fault: bit {bit} of word {address} stuck at 1 in %s", path);
end

function [P_DATA_WIDTH-1:0] fault_word(input [P_ADDR_WIDTH-1:0] address);
    fault_word = (fault_on && address == {address}) ? {{{{(P_DATA_WIDTH-1){{1'b0}}}}, 1'b1}} << {bit} : {{P_DATA_WIDTH{{1'b0}}}};
endfunction
"""


def faulty_model(models, bank, work):
    original = next((Path(m) for m in models if Path(m).name == BANK_MODEL), None)
    if original is None:
        fail(f"the model list has no {BANK_MODEL}")
    text = original.read_text()
    read = "dr_r<=memory[ADDR_MUX];"
    if text.count(read) != 1:
        fail(f"{original} has changed: no single read statement to fault")
    code = FAULT_CODE.format(length=len(bank), bank=bank, address=FAULT_ADDRESS, bit=FAULT_BIT)
    text = text.replace(read, "dr_r<=memory[ADDR_MUX] | fault_word(ADDR_MUX);")
    text = text.replace("assign A_DOUT=", code + "\nassign A_DOUT=")
    copy = work / (original.stem + "_fault.sv")
    copy.write_text(text)
    print(f"faulty bank model: bit {FAULT_BIT} of word {FAULT_ADDRESS} stuck at 1 in {bank}, in {copy}")
    return [str(copy) if Path(m) == original else m for m in models]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True, help="file list of the kit's models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault-bank", help="text of the bank instance path to fault, such as g_history[3]")
    parser.add_argument("--packets", default=str(PACKETS), help="character stream for the packet input")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = Path(args.models).read_text().split()
    if args.fault_bank:
        models = faulty_model(models, args.fault_bank, work)

    file_list = work / "files.f"
    sources = models + [str(Path(args.netlist).resolve()), str(HERE / "mbist_tb.sv")]
    file_list.write_text("\n".join(sources) + "\n")

    log = work / "sim.log"
    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        fail("SIM_RUN is not set; run the check through make")
    packets = Path(args.packets).resolve()
    status = subprocess.run(f"{simulator} {file_list} mbist_tb {log} +packets={packets}", shell=True).returncode

    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    for line in lines:
        if line.startswith(("fault:", "packet stream:", "mbist_en ", "sts_bist_done ", "history bank ")):
            print(line)
    if args.fault_bank and not any(line.startswith("fault:") for line in lines):
        fail(f"no bank matched {args.fault_bank}, so no fault was injected")
    verdict = [line for line in lines if line.startswith("MBIST ")]
    if not verdict:
        print("\n".join(lines[-15:]))
        fail(f"the simulation ended without a verdict (exit {status}), see {log}")
    print(verdict[-1] + f" ({log})")
    if status != 0 or not verdict[-1].startswith("MBIST PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
