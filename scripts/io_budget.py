#!/usr/bin/env python3
"""Recomputes the external interface timing budgets from their data file.

Every slack row is evaluated at the fast and the slow corner, and a negative
slack fails the run. So do an unknown figure, a figure without a source, an
interface without a budget and a line that does not parse. With --expect the
run must find exactly the listed kinds of error instead, which is how the bad
data file in tests/cases is checked.
"""
import argparse
import ast
import csv
import operator
import sys

CORNERS = ("fast", "slow")
INTERFACES = ("SRAM", "RGMII transmit", "RGMII receive", "LVDS links", "accept input", "experiment clock")
KINDS = ("parse", "source", "unknown", "missing", "negative")
SOURCES = ("assumed", "design", "nextpnr")
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}
FUNCTIONS = {"min": min, "max": max}


class BudgetError(Exception):
    def __init__(self, kind, message):
        super().__init__(message)
        self.kind = kind


def evaluate(node, figures, corner):
    if isinstance(node, ast.Expression):
        return evaluate(node.body, figures, corner)
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return float(node.value)
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](evaluate(node.left, figures, corner), evaluate(node.right, figures, corner))
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
        return -evaluate(node.operand, figures, corner)
    if isinstance(node, ast.Name):
        if node.id not in figures:
            raise BudgetError("unknown", f"unknown figure {node.id}")
        return figures[node.id][corner]
    # name.fast or name.slow picks one corner's value whatever the corner
    if isinstance(node, ast.Attribute) and isinstance(node.value, ast.Name) and node.attr in CORNERS:
        if node.value.id not in figures:
            raise BudgetError("unknown", f"unknown figure {node.value.id}")
        return figures[node.value.id][node.attr]
    if (isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id in FUNCTIONS
            and node.args and not node.keywords):
        return FUNCTIONS[node.func.id](evaluate(arg, figures, corner) for arg in node.args)
    raise BudgetError("parse", f"unsupported expression {ast.dump(node)}")


def read_rows(path):
    with open(path, newline="") as handle:
        lines = [(number, line) for number, line in enumerate(handle, 1) if line.strip() and not line.startswith("#")]
    for number, line in lines:
        yield number, next(csv.reader([line.rstrip("\n")], delimiter="\t"))


def check(path, report_failures=True):
    errors = []
    figures = {}
    slacks = []

    def error(number, kind, message):
        errors.append((kind, f"{path}:{number}: {message}"))

    for number, row in read_rows(path):
        if row[0] == "figure" and len(row) == 6:
            name, fast, slow, source = row[1], row[2], row[3], row[4]
            try:
                figures[name] = {"fast": float(fast), "slow": float(slow)}
            except ValueError:
                error(number, "parse", f"figure {name} has no number for a corner")
                continue
            if source.split(" ")[0].rstrip(",") not in SOURCES:
                error(number, "source", f"figure {name} has source '{source}', not one of {', '.join(SOURCES)}")
        elif row[0] == "slack" and len(row) == 6:
            slacks.append((number, row[1], row[2], row[3], row[4], row[5]))
        else:
            error(number, "parse", f"a figure needs 6 fields and a slack 6, not {len(row)}: {row[:2]}")

    results = []
    for number, interface, name, check_name, expression, unit in slacks:
        if interface not in INTERFACES:
            error(number, "parse", f"unknown interface {interface}")
            continue
        try:
            tree = ast.parse(expression, mode="eval")
            values = {corner: evaluate(tree, figures, corner) for corner in CORNERS}
        except SyntaxError:
            error(number, "parse", f"expression of {name} does not parse")
            continue
        except BudgetError as problem:
            error(number, problem.kind, f"{name}: {problem}")
            continue
        results.append((interface, name, check_name, values, unit))
        negative = [corner for corner in CORNERS if values[corner] <= 0.0]
        if negative:
            error(number, "negative", f"{name}: slack not positive at the {' and '.join(negative)} corner")
            if report_failures:
                print(f"FAIL {name}: {len(negative)} violations")

    for interface in INTERFACES:
        if not any(result[0] == interface for result in results):
            errors.append(("missing", f"{path}: no budget for the {interface}"))

    for interface in INTERFACES:
        rows = [result for result in results if result[0] == interface]
        if not rows:
            continue
        print(f"{interface}")
        for _, name, check_name, values, unit in rows:
            print(f"  {check_name:64s} {values['fast']:8.3f} {values['slow']:8.3f} {unit}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--expect", help="comma-separated kinds of error that the data must give, and no others")
    args = parser.parse_args()

    try:
        errors = check(args.data, report_failures=args.expect is None)
    except OSError as problem:
        print(f"error: {problem}")
        return 1
    for _, message in errors:
        print(f"error: {message}")

    found = sorted({kind for kind, _ in errors})
    if args.expect is not None:
        wanted = sorted(kind for kind in args.expect.split(",") if kind)
        unknown = [kind for kind in wanted if kind not in KINDS]
        if unknown or found != wanted:
            print(f"expected errors {', '.join(wanted)}, found {', '.join(found) or 'none'}")
            return 1
        print(f"ok: found exactly the expected errors {', '.join(found)}")
        return 0
    if errors:
        print(f"{len(errors)} errors")
        return 1
    print("every slack is positive at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
