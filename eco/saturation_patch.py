"""Writes the gate-level patch of the saturation flag for one speed grade.

The grades share the logic and differ in the nets that carry the carry into bit 31 of
each part's sum, which synthesis and repair laid out differently, and in their polarity.
"""
import argparse
import re
import sys

LIBRARY = "_ASAP7_75t_L"
ACCUMULATOR = "u_lag_accumulator."
STATUS = "u_status_generator."

# CARRY TAPS
# Driver pin of the net that holds the carry into bit 31 of the real and the imaginary
# sum, and whether the net holds the carry itself (True) or its complement.
CARRY_TAPS = {
    "1125": {"re": ("_106044_/CON", True), "im": ("_106011_/CON", False)},
    "1250": {"re": ("_108275_/CON", False), "im": ("_106804_/CON", False)},
}


class Patch:
    def __init__(self):
        self.ports = []
        self.body = []

    def port(self, attribute, value, direction, name):
        self.ports.append(f'  (* {attribute} = "{value}" *) {direction} wire {name}')

    def comment(self, *lines):
        self.body.append("")
        self.body.extend(f"  // {line}" for line in lines)

    def cell(self, master, name, register=None, group=None, near=None, **pins):
        attributes = [f'{key} = "{value}"' for key, value in
                      (("register", register), ("group", group), ("near", near)) if value]
        prefix = f"(* {', '.join(attributes)} *) " if attributes else ""
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.body.append(f"  {prefix}{master}{LIBRARY} {name} ({connections});")

    def text(self, grade, source):
        declared = {port.split()[-1] for port in self.ports}
        used = set()
        for line in self.body:
            used.update(net for net in re.findall(r"\.\w+\(([^)]*)\)", line) if not net.startswith("1'b"))
        wires = sorted(used - declared)
        lines = [f"// Lag-sum saturation flag of release 1.3.1 on the spare cells of the {grade} MHz base.",
                 f"// Written by {source}.",
                 "module saturation_patch ("]
        lines.append(",\n".join(self.ports))
        lines.append(");")
        lines.append("")
        for index in range(0, len(wires), 8):
            lines.append("  wire " + ", ".join(wires[index:index + 8]) + ";")
        lines.extend(self.body)
        lines.append("")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def build(grade):
    taps = CARRY_TAPS[grade]
    patch = Patch()

    # BASE NETS
    re_tap, re_true = taps["re"]
    im_tap, im_true = taps["im"]
    carry_re = "carry_re" if re_true else "carry_re_n"
    carry_im = "carry_im" if im_true else "carry_im_n"
    patch.port("driver", re_tap, "input", carry_re)
    patch.port("driver", im_tap, "input", carry_im)
    patch.port("driver", ACCUMULATOR + "read_register[63]$_DFF_P_/QN", "input", "read_sign_re_n")
    patch.port("driver", ACCUMULATOR + "read_register[31]$_DFF_P_/QN", "input", "read_sign_im_n")
    patch.port("driver", ACCUMULATOR + "hold_re[13]$_DFFE_PP_/QN", "input", "step_sign_re_n")
    patch.port("driver", ACCUMULATOR + "hold_im[13]$_DFFE_PP_/QN", "input", "step_sign_im_n")
    patch.port("driver", ACCUMULATOR + "accumulate_stage[2]$_SDFF_PP0_/QN", "input", "accumulate_n")
    patch.port("driver", ACCUMULATOR + "hold_first$_DFFE_PP_/QN", "input", "hold_first_n")
    for bit in range(2, 8):
        patch.port("driver", ACCUMULATOR + f"hold_address[{bit}]$_DFFE_PP_/QN", "input", f"address{bit}_n")
    patch.port("driver", ACCUMULATOR + "started$_SDFF_PP0_/QN", "input", "started_n")
    patch.port("driver", ACCUMULATOR + "swap$_SDFF_PP0_/QN", "input", "swap_n")
    patch.port("driver", ACCUMULATOR + "integrating_bank$_SDFFE_PP0P_/QN", "input", "integrating_bank_n")
    patch.port("driver", ACCUMULATOR + "finished_bank$_SDFFE_PP1P_/QN", "input", "finished_bank_n")
    patch.port("driver", STATUS + "estimates_current$_SDFFE_PP0P_/QN", "input", "current_n")
    for bit in range(4):
        patch.port("driver", STATUS + f"estimates_index[{bit}]$_SDFFE_PP0P_/QN", "input", f"index{bit}_n")
    patch.port("driver", "u_reset_tree.rst[11]$_DFF_P_/QN", "input", "status_reset_n")
    patch.port("net_of", STATUS + "status_word[20]$_SDFF_PP0_/D", "input", "word_bit20")
    patch.port("clock", "clk", "input", "clock")
    patch.port("clock", STATUS + "u_pending_gate", "input", "pending_clock")
    patch.port("clock", STATUS + "u_sending_gate", "input", "sending_clock")
    patch.port("load", STATUS + "status_word[20]$_SDFF_PP0_/D", "output", "word_bit20_flagged")

    patch.comment("SATURATION EVENT",
                  "A sum of like signs is clamped exactly when the carry into bit 31 differs from its sign.")
    patch.cell("INVx1", "u_accumulate", A="accumulate_n", Y="accumulate")
    patch.cell("NAND2x1", "u_qualify", A="accumulate", B="hold_first_n", Y="qualify_n")
    patch.cell("XOR2x1", "u_signs_re", A="read_sign_re_n", B="step_sign_re_n", Y="signs_differ_re")
    patch.cell("XOR2x1", "u_signs_im", A="read_sign_im_n", B="step_sign_im_n", Y="signs_differ_im")

    # The carry gates, the event gate and the event flop share the spare group beside the
    # real part's carry, since the event leg ends the adder's longest carry chain. A group
    # has one XOR2 and one XNOR2, so the imaginary gate takes the polarity that is left.
    near = re_tap.split("/")[0]
    if re_true:
        patch.cell("XNOR2x1", "u_carry_re", group="event", near=near, A=carry_re, B="read_sign_re_n", Y="carry_differs_re")
    else:
        patch.cell("XOR2x1", "u_carry_re", group="event", near=near, A=carry_re, B="read_sign_re_n", Y="carry_differs_re")
    if re_true == im_true:
        patch.cell("INVx1", "u_read_sign_im", A="read_sign_im_n", Y="read_sign_im")
        master = "XOR2x1" if re_true else "XNOR2x1"
        patch.cell(master, "u_carry_im", group="event", A=carry_im, B="read_sign_im", Y="carry_differs_im")
    else:
        master = "XNOR2x1" if im_true else "XOR2x1"
        patch.cell(master, "u_carry_im", group="event", A=carry_im, B="read_sign_im_n", Y="carry_differs_im")
    patch.cell("NOR2x1", "u_armed_re", A="signs_differ_re", B="qualify_n", Y="armed_re")
    patch.cell("NOR2x1", "u_armed_im", A="signs_differ_im", B="qualify_n", Y="armed_im")
    patch.cell("AO22x1", "u_event_d", group="event", A1="carry_differs_re", A2="armed_re",
               B1="carry_differs_im", B2="armed_im", Y="event_d")
    patch.cell("SDFHx1", "u_event", register=ACCUMULATOR + "saturation_event", group="event",
               CLK="clock", D="event_d", SE="1'b0", SI="1'b0", QN="event_n")

    patch.comment("BANK OF THE DUMP")
    patch.cell("INVx1", "u_bank", A="address7_n", Y="address7")
    patch.cell("NOR2x1", "u_event_bank0", A="event_n", B="address7", Y="event_bank0")
    patch.cell("NOR2x1", "u_event_bank1", A="event_n", B="address7_n", Y="event_bank1")

    patch.comment("ANTENNA OF THE DUMP",
                  "With 12 lags the antennas start at multiples of four cells, so address bits 6 to 2 decide.")
    patch.cell("INVx1", "u_address5", A="address5_n", Y="address5")
    patch.cell("INVx1", "u_address6", A="address6_n", Y="address6")
    patch.cell("NAND2x1", "u_any_low", A="address3_n", B="address2_n", Y="any_low")
    patch.cell("NOR2x1", "u_both_low", A="address3_n", B="address2_n", Y="both_low")
    patch.cell("INVx1", "u_not_both_low", A="both_low", Y="not_both_low")
    patch.cell("NAND2x1", "u_high", A="address6_n", B="address5_n", Y="high")
    patch.cell("NAND2x1", "u_above_two", A="address4_n", B="not_both_low", Y="above_two")
    patch.cell("NOR2x1", "u_antenna0", A="high", B="above_two", Y="antenna0")
    patch.cell("AOI22x1", "u_middle1", A1="address4_n", A2="both_low", B1="address4", B2="address3_n", Y="middle1_n")
    patch.cell("NOR2x1", "u_antenna1", A="middle1_n", B="high", Y="antenna1")
    patch.cell("INVx1", "u_address4", A="address4_n", Y="address4")
    patch.cell("NOR2x1", "u_pair", A="address4_n", B="address3_n", Y="pair")
    patch.cell("NOR2x1", "u_none", A="address4", B="any_low", Y="none")
    patch.cell("AOI22x1", "u_middle2", A1="address5_n", A2="pair", B1="address5", B2="none", Y="middle2_n")
    patch.cell("NOR2x1", "u_antenna2", A="middle2_n", B="address6", Y="antenna2")
    patch.cell("OAI21x1", "u_upper", A1="address4", A2="any_low", B="address5", Y="upper_n")
    patch.cell("NAND2x1", "u_antenna3", A="address6_n", B="upper_n", Y="antenna3")

    patch.comment("BANK CLEARS",
                  "Bank 0 clears until the first position after reset, and a bank clears at the swap that starts it.")
    patch.cell("INVx1", "u_started", A="started_n", Y="started")
    patch.cell("OAI21x1", "u_clear0", A1="swap_n", A2="integrating_bank_n", B="started", Y="clear0")
    patch.cell("INVx1", "u_integrating_bank", A="integrating_bank_n", Y="integrating_bank")
    patch.cell("NOR2x1", "u_clear1", A="swap_n", B="integrating_bank", Y="clear1")

    patch.comment("FLAGS")
    for bank in (0, 1):
        for antenna in range(4):
            flag = f"{bank}_{antenna}"
            patch.cell("NAND2x1", f"u_set{flag}", A=f"event_bank{bank}", B=f"antenna{antenna}", Y=f"set{flag}_n")
            patch.cell("AOI21x1", f"u_next{flag}", A1=f"flag{flag}_n", A2=f"set{flag}_n", B=f"clear{bank}", Y=f"next{flag}")
            patch.cell("SDFHx1", f"u_flag{flag}", register=ACCUMULATOR + f"saturated_bank{bank}[{antenna}]",
                       CLK="clock", D=f"next{flag}", SE="1'b0", SI="1'b0", QN=f"flag{flag}_n")

    patch.comment("FINISHED BANK, PENDING AND SENDING")
    patch.cell("INVx1", "u_finished_bank", A="finished_bank_n", Y="finished_bank")
    for antenna in range(4):
        patch.cell("AOI22x1", f"u_finished{antenna}", A1="finished_bank", A2=f"flag1_{antenna}_n",
                   B1="finished_bank_n", B2=f"flag0_{antenna}_n", Y=f"finished{antenna}")
        patch.cell("SDFHx1", f"u_pending{antenna}", register=STATUS + f"pending_saturated[{antenna}]",
                   CLK="pending_clock", D=f"finished{antenna}", SE="1'b0", SI="1'b0", QN=f"pending{antenna}_n")
        patch.cell("INVx1", f"u_pending_true{antenna}", A=f"pending{antenna}_n", Y=f"pending{antenna}")
        patch.cell("SDFHx1", f"u_sending{antenna}", register=STATUS + f"sending_saturated[{antenna}]",
                   CLK="sending_clock", D=f"pending{antenna}", SE="1'b0", SI="1'b0", QN=f"sending{antenna}_n")

    patch.comment("BIT 20 OF WORDS 2, 5, 8 AND 11")
    for bit in range(4):
        patch.cell("INVx1", f"u_index{bit}", A=f"index{bit}_n", Y=f"index{bit}")
    patch.cell("NAND2x1", "u_index_01", A="index2_n", B="index1", Y="index_01_n")
    patch.cell("NAND2x1", "u_index_00", A="index2_n", B="index1_n", Y="index_00_n")
    patch.cell("NAND2x1", "u_index_10", A="index2", B="index1_n", Y="index_10_n")
    patch.cell("NOR2x1", "u_word2", A="index_01_n", B="sending0_n", Y="word2")
    patch.cell("NOR2x1", "u_word5", A="index_10_n", B="sending1_n", Y="word5")
    patch.cell("NOR2x1", "u_word8", A="index_00_n", B="sending2_n", Y="word8")
    patch.cell("NOR2x1", "u_word11", A="index_01_n", B="sending3_n", Y="word11")
    patch.cell("AO22x1", "u_low_words", A1="index0", A2="word5", B1="index0_n", B2="word2", Y="low_words")
    patch.cell("AO22x1", "u_high_words", A1="index0", A2="word11", B1="index0_n", B2="word8", Y="high_words")
    patch.cell("AO22x1", "u_saturated", A1="index3", A2="high_words", B1="index3_n", B2="low_words", Y="saturated")
    patch.cell("INVx1", "u_status_reset", A="status_reset_n", Y="status_reset")
    patch.cell("NOR2x1", "u_sending_word", A="current_n", B="status_reset", Y="sending_word")
    patch.comment("One gate on the word's own path, beside its register. B2 on the high tie makes it an AO21.")
    patch.cell("AO22x1", "u_bit20", near=STATUS + "status_word[20]$_SDFF_PP0_", A1="sending_word", A2="saturated",
               B1="word_bit20", B2="1'b1", Y="word_bit20_flagged")
    return patch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grade", choices=sorted(CARRY_TAPS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    patch = build(args.grade)
    with open(args.out, "w") as handle:
        handle.write(patch.text(args.grade, "eco/saturation_patch.py"))
    cells = [line for line in patch.body if LIBRARY in line]
    flops = [line for line in cells if "SDFHx1" in line]
    print(f"{args.out}: {len(cells)} cells, {len(flops)} of them flops")


if __name__ == "__main__":
    sys.exit(main())
