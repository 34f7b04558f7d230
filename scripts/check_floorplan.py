#!/usr/bin/env python3
"""Floorplan and scan check"""
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--db", required=True)
    ap.add_argument("--build", required=True)
    ap.add_argument("--stage", default="place", choices=["floorplan", "gp", "place"])
    ap.add_argument("--timeout", type=int, default=1800)
    args = ap.parse_args()
    env = dict(os.environ,
               VARDE_ROOT=ROOT,
               VARDE_DB=os.path.abspath(args.db),
               VARDE_STAGE=args.stage,
               VARDE_KIT_MK=os.path.join(os.path.abspath(args.build), "kit", "macros.mk"))
    print(f"check_floorplan: {args.db} ({args.stage})", flush=True)
    if not os.path.isfile(args.db):
        print(f"ERROR check_floorplan: no database {args.db}")
        return 1
    cmd = ["openroad", "-no_init", "-threads", "4", "-exit", os.path.join(ROOT, "scripts", "check_floorplan.tcl")]
    try:
        run = subprocess.run(cmd, env=env, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR check_floorplan: could not run: {error}")
        return 1
    lines = (run.stdout + run.stderr).splitlines()
    for line in lines:
        if line.startswith(("PASS", "FAIL", "NOTE", "CHECK FLOORPLAN", "Error", "[ERROR")):
            print(line)
    verdict = [l for l in lines if l.startswith("CHECK FLOORPLAN:")]
    if run.returncode != 0 or len(verdict) != 1 or "PASS" not in verdict[0]:
        if not verdict:
            print("ERROR check_floorplan: the check did not finish; last lines:")
            print("\n".join(lines[-15:]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
