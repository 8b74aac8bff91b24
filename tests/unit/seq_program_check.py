#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# seq_program_check.py   Step program table against the specification
# ----------------------------------------------------------------------------

import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# ============================================================================
# Program tables of the Magdalena-MCE Specification, section 3.4
# ============================================================================

# FMA rows are (a, b, c, negate_product, negate_addend) and function rows (op, x).
# The coefficient A is named "A" to keep it apart from the result a of q7.
SPEC = {
    "c1": ("ce", "V", "m0", 0, 0),      "c2": ("s1h", "V", "s0h", 0, 0),
    "c3": ("k3", "V", "0", 0, 0),       "c4": ("nhk3", "V", "Y", 0, 0),
    "c5": ("m", "m", "0", 0, 0),        "c6": ("RCP", "s2h"),
    "c7": ("m2", "rs2h", "0", 0, 0),
    "q1": ("t", "t", "t", 0, 1),        "q2": ("SQRT", "tt"),
    "q3": ("t", "1", "stt", 0, 0),      "q4": ("bp", "1", "1", 0, 1),
    "q5": ("RCP", "bp"),                "q6": ("SQRT", "b2"),
    "q7": ("m", "rbp", "0", 0, 0),      "q8": ("zv", "1", "b", 0, 0),
    "q9": ("bz", "bz", "0", 0, 0),      "q10": ("a", "bz2", "0", 0, 0),
    "q11": ("m2a", "a", "1", 0, 0),     "q12": ("k2", "vn", "h1", 0, 0),
    "q13": ("k4", "vn", "g1", 0, 0),    "q14": ("SQRT", "g2"),
    "q15": ("RCP", "d"),                "q16": ("LOG", "d"),
    "q17": ("b2", "a", "0", 0, 0),      "q18": ("q", "rd", "0", 0, 0),
    "q19": ("0.5", "ld", "ha", 0, 0),   "q20": ("na", "q2", "hb", 0, 0),
    "q21": ("sg", "zx", "hc", 0, 0),
    "e1": ("0.5", "t", "1", 0, 0),      "e2": ("RCP", "pd"),
    "e3": ("RCP", "m"),                 "e4": ("RCP", "omu"),
    "e5": ("t", "rpd", "0", 0, 0),      "e6": ("t", "rpd", "1", 1, 0),
    "e7": ("omp", "rm", "0", 0, 0),     "e8": ("omp", "romu", "0", 0, 0),
    "e9": ("LOG", "ratio"),             "e10": ("RCP", "beta"),
    "e11": ("l", "rbeta", "0", 0, 0),   "e12": ("beta", "1", "na", 0, 0),
    "e13": ("k2", "vn", "h1", 0, 0),    "e14": ("k4", "vn", "g1", 0, 0),
    "e15": ("SQRT", "g2"),              "e16": ("RCP", "bma"),
    "e17": ("omp", "rbma", "0", 0, 0),  "e18": ("A", "u1", "1", 0, 0),
    "e19": ("LOG", "u2"),               "e20": ("lu", "1", "ha", 1, 0),
    "e21": ("sg", "zx", "hb", 0, 0),
    "d1": ("m", "1", "0", 0, 0),        "d2": ("k2", "vn", "h1", 0, 0),
    "d3": ("na", "vn", "ha", 0, 0),     "d4": ("k4", "vn", "g1", 0, 0),
    "d5": ("SQRT", "g2"),               "d6": ("sg", "zx", "hb", 0, 0),
    "f1": ("k1h", "V", "ha", 0, 0),     "f2": ("k0", "1", "hu", 0, 0),
    "f3": ("sg", "zx", "hv", 0, 0),
    "p1": ("EXP", "yn"),                "p2": ("s", "1", "strike", "put", "call"),
    "p3": ("pay", "pay", "0", 0, 0),
}

RESULT = {
    "c1": "m", "c2": "s2h", "c3": "g1", "c4": "h1", "c5": "m2", "c6": "rs2h", "c7": "t",
    "q1": "tt", "q2": "stt", "q3": "bp", "q4": "b2", "q5": "rbp", "q6": "b", "q7": "a",
    "q8": "bz", "q9": "bz2", "q10": "vn", "q11": "d", "q12": "ha", "q13": "g2", "q14": "sg",
    "q15": "rd", "q16": "ld", "q17": "q", "q18": "q2", "q19": "hb", "q20": "hc", "q21": "yn",
    "e1": "pd", "e2": "rpd", "e3": "rm", "e4": "romu", "e5": "omp", "e6": "p", "e7": "beta",
    "e8": "ratio", "e9": "l", "e10": "rbeta", "e11": "vn", "e12": "bma", "e13": "ha",
    "e14": "g2", "e15": "sg", "e16": "rbma", "e17": "u1", "e18": "u2", "e19": "lu",
    "e20": "hb", "e21": "yn", "d1": "vn", "d2": "ha", "d3": "hb", "d4": "g2", "d5": "sg",
    "d6": "yn", "f1": "hu", "f2": "hv", "f3": "yn", "p1": "s", "p2": "pay", "p3": "pay2",
}

COMMON = ["c1", "c2", "c3", "c4", "c5", "c6", "c7"]
BODY = {
    "Q": ["q%d" % i for i in range(1, 15)],
    "E": ["e%d" % i for i in range(1, 16)],
    "D": ["d%d" % i for i in range(1, 7)],
}
CORRECTION = {
    ("Q", False): ["q%d" % i for i in range(15, 22)],
    ("Q", True): ["f1", "f2", "f3"],
    ("E", False): ["e%d" % i for i in range(16, 22)],
    ("E", True): ["f1", "f2", "f3"],
    ("D", False): [],
}
DECISION = {"Q": "q11", "E": "e12"}

# Rows the sequencer issues ahead of the drift decision and the uncorrected
# drift then discards
SPECULATIVE = {("Q", True): ["q15", "q16"], ("E", True): ["e16"]}

INPUTS = ["V", "Y", "zv", "zx", "uu", "omu"]


def spec_ops(branch, fallback, last):
    ops = COMMON + BODY[branch] + CORRECTION[(branch, fallback)] + SPECULATIVE.get((branch, fallback), [])
    if last:
        ops = ops + ["p1", "p2", "p3"]
    return ops


def spec_expression(value, producer, memo):
    """Canonical expression tree of a named value."""
    if value not in producer:
        return value
    if value in memo:
        return memo[value]
    op = producer[value]
    row = SPEC[op]
    if len(row) == 2:
        text = "%s(%s)" % (row[0], spec_expression(row[1], producer, memo))
    else:
        a, b = sorted([spec_expression(row[0], producer, memo), spec_expression(row[1], producer, memo)])
        text = "F(%s*%s+%s,%s,%s)" % (a, b, spec_expression(row[2], producer, memo), row[3], row[4])
    memo[value] = text
    return text


# ============================================================================
# Table of the RTL
# ============================================================================

WORD_NAMES = {}
FIELDS_F = ["exists", "deps", "dest", "a_sel", "a_word", "b_sel", "b_word", "c_sel", "k1", "k2",
            "np", "nc", "payoff", "decision", "final", "zero_variance"]
FIELDS_U = ["exists", "deps", "src", "op", "dest"]
COEFFICIENTS = {"K_CE": "ce", "K_S1H": "s1h", "K_K2": "k2", "K_K3": "k3", "K_K4": "k4",
                "K_NHK3": "nhk3", "K_K1H": "k1h", "K_K0": "k0", "K_NA": "na", "K_A": "A",
                "K_M2A": "m2a"}
SECOND = {"K2_M0": "m0", "K2_S0H": "s0h", "K2_NA": "na", "K2_STRIKE": "strike"}
OPS = {"OP_RCP": "RCP", "OP_SQRT": "SQRT", "OP_LOG": "LOG", "OP_EXP": "EXP"}


def parse_package(path):
    text = path.read_text()
    positions = {}
    for name, value in re.findall(r"localparam int ([FU]_[A-Z0-9]+)\s*=\s*(\d+);", text):
        positions[name] = int(value)
    for name, value in re.findall(r"localparam logic \[3:0\] (W_[A-Z0-9]+)\s*=\s*4'd(\d+);", text):
        WORD_NAMES[name] = name[2:]

    rows = {}
    function = None
    branch = "common"
    fallback = None
    pending = ""
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("function automatic fma_row_t"):
            function, branch, fallback = "F", "common", None
        elif stripped.startswith("function automatic func_row_t"):
            function, branch, fallback = "U", "common", None
        match = re.match(r"if \(branch == BR_([QED])\) begin", stripped)
        if match:
            branch, fallback = match.group(1), None
        if stripped == "if (!fallback) begin":
            fallback = False
        if stripped == "end else begin" and fallback is False:
            fallback = True
        if pending or re.match(r"[FU]_[A-Z0-9]+:\s+row = '\{", stripped):
            pending += " " + stripped
            if pending.rstrip().endswith("};"):
                match = re.match(r"\s*([FU]_[A-Z0-9]+):\s+row = '\{(.*)\};", pending)
                fields = [field.strip() for field in match.group(2).split(",")]
                names = FIELDS_F if function == "F" else FIELDS_U
                if len(fields) != len(names):
                    raise SystemExit("row %s has %d fields" % (match.group(1), len(fields)))
                rows[(function, branch, fallback, match.group(1))] = dict(zip(names, fields))
                pending = ""
    return positions, rows


def op_name(position_name):
    return position_name.split("_", 1)[1].lower()


def program_rows(rows, branch, fallback, last):
    """The rows a step of one variant runs, keyed by op name."""
    chosen = {}
    for (function, row_branch, row_fallback, position), row in rows.items():
        if row_branch not in ("common", branch):
            continue
        if row_fallback is not None and row_fallback != fallback:
            continue
        exists = row["exists"]
        present = {"1'b1": True, "last": last, "!fallback": not fallback}[exists]
        if not present:
            continue
        chosen[op_name(position)] = (function, position, row)
    return chosen


def deps_of(row, positions, branch, fallback):
    text = row["deps"]
    if text == "result_row":
        if branch == "D":
            text = "f(F_D6)"
        elif fallback:
            text = "f(F_F3)"
        else:
            text = "f(F_Q21)" if branch == "Q" else "f(F_E21)"
    if text == "NO_DEPS":
        return []
    return [(kind.upper(), name) for kind, name in re.findall(r"([fu])\(([FU]_[A-Z0-9]+)\)", text)]


# ============================================================================
# Checks of one variant
# ============================================================================

def check_variant(positions, rows, branch, fallback, last, schedules, generator):
    errors = []
    label = "%s%s%s" % (branch, {None: "", False: "C", True: "F"}[fallback if branch != "D" else None],
                        " last" if last else "")
    chosen = program_rows(rows, branch, fallback, last)
    expected_ops = spec_ops(branch, fallback, last)
    if sorted(chosen) != sorted(expected_ops):
        errors.append("%s: rows %s, specification %s" % (label, sorted(chosen), sorted(expected_ops)))
        return errors

    # Dependencies by op name, with the decisions that gate each group
    by_position = {}
    for name, (function, position, row) in chosen.items():
        by_position[(function, positions[position])] = name
    deps = {}
    for name, (function, position, row) in chosen.items():
        found = []
        for kind, dep_position in deps_of(row, positions, branch, fallback):
            key = (kind, positions[dep_position])
            if key not in by_position:
                errors.append("%s: %s waits for an empty position %s" % (label, name, dep_position))
                continue
            found.append(by_position[key])
        index = positions[position]
        if function == "F":
            body = positions["F_BODY"] <= index < positions["F_CORRECTION"]
            correction = positions["F_CORRECTION"] <= index < positions["F_PAYOFF"]
        else:
            body = positions["U_BODY"] <= index < positions["U_CORRECTION"]
            correction = positions["U_CORRECTION"] <= index < positions["U_PAYOFF"]
        if body or correction:
            found.append("c7")
        if correction:
            found.append(DECISION[branch])
        deps[name] = sorted(set(found))

    producer = {RESULT[op]: op for op in expected_ops}
    memo = {}
    final = "p3" if last else [op for op in expected_ops if RESULT[op] == "yn"][0]

    for schedule in range(schedules):
        store = {"V": "V", "Y": "Y", "R5": "zv", "ZX": "zx", "UU": "uu", "OMU": "omu"}
        issued = {}
        complete = set()
        waiting = list(chosen)
        while len(complete) < len(chosen):
            ready = [op for op in waiting if all(d in complete for d in deps[op])]
            choices = [("issue", op) for op in ready] + [("complete", op) for op in issued]
            action, op = generator.choice(choices)
            function, position, row = chosen[op]
            if action == "issue":
                waiting.remove(op)
                issued[op] = read_operands(function, row, store)
                continue
            value = issued.pop(op)
            if op != final and final in complete:
                errors.append("%s: %s completes after the final row" % (label, op))
            if op == final and (issued or waiting):
                errors.append("%s: %s still open when %s completes" % (label, sorted(list(issued) + waiting), op))
            expected = spec_expression(RESULT[op], producer, memo)
            if value != expected:
                errors.append("%s: %s reads the wrong operands: %s" % (label, op, brief(value)))
            if op == "e6" and store.get("UU") != "uu":
                errors.append("%s: uu overwritten before the decision of e6" % label)
            dest = row["dest"]
            if dest != "W_NONE":
                store[WORD_NAMES[dest]] = value
            complete.add(op)
        for word, value_name in (("Y", "pay2" if last else "yn"), ("R5", "pay" if last else "vn")):
            if store.get(word) != spec_expression(value_name, producer, memo):
                errors.append("%s: %s holds %s at the end, not %s" % (label, word, brief(store.get(word)), value_name))
        if errors:
            break
    return errors


def brief(text):
    return text if len(text) <= 100 else text[:97] + "..."


def read_operands(function, row, store):
    def word(name):
        return store.get(WORD_NAMES[name], "undefined")

    if function == "U":
        return "%s(%s)" % (OPS[row["op"]], word(row["src"]))
    port_a = word(row["a_word"])
    port_b = word(row["b_word"])
    a = {"A_REG": port_a, "A_COEF": COEFFICIENTS.get(row["k1"], "undefined"),
         "A_HALF": "0.5", "A_ONE": "1"}[row["a_sel"]]
    b = {"B_WORD": port_b, "B_ONE": "1"}[row["b_sel"]]
    c = {"C_ZERO": "0", "C_ONE": "1", "C_A": port_a, "C_B": port_b, "C_Y": store.get("Y"),
         "C_COEF": SECOND[row["k2"]]}[row["c_sel"]]
    if row["payoff"] == "1'b1":
        flags = ("put", "call")
    else:
        flags = (int(row["np"] == "1'b1"), int(row["nc"] == "1'b1"))
    a, b = sorted([a, b])
    return "F(%s*%s+%s,%s,%s)" % (a, b, c, flags[0], flags[1])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks the sequencer's step program table.")
    parser.add_argument("--package", default=str(ROOT / "rtl" / "mce_seq_pkg.sv"))
    parser.add_argument("--schedules", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    positions, rows = parse_package(pathlib.Path(args.package))
    generator = random.Random(args.seed)
    passed = 0
    failed = 0
    for branch, fallback in (("Q", False), ("Q", True), ("E", False), ("E", True), ("D", False)):
        for last in (False, True):
            errors = check_variant(positions, rows, branch, fallback, last, args.schedules, generator)
            name = "%s %s%s" % (branch, "fallback" if fallback else "corrected" if branch != "D" else "",
                                " last" if last else "")
            if errors:
                failed += 1
                print("FAIL  %s" % name)
                for error in errors[:5]:
                    print("      %s" % error)
            else:
                passed += 1
                print("PASS  %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
