#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
SIGNOFF = os.path.join(BUILD, "signoff")
LIBERTY = "platforms/asap7/lib/NLDM"

TILES = 12
ROW_TURNS = {3, 7}
CHAINS = ("list", "tgt", "res")
SKEW_LIMIT_PS = 100.0
ROLES = {"SS": "setup", "FF": "hold"}

SESSION = r"""
proc emit {args} { puts "flat: [join $args { }]" }
proc ps {seconds} { format %.2f [sta::time_sta_ui $seconds] }

# Worst path of a list, with its end points
proc worst {paths} {
  set best {}
  foreach path $paths {
    if {$best eq "" || [$path slack] < [$best slack]} { set best $path }
  }
  return $best
}

if {[catch {
  sta::suppress_msg_id 1212

  # Read libraries, netlists and parasitics
  foreach lib $libraries { read_liberty $lib }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design fpa_top
  emit linked [llength [get_cells -hierarchical *]]
  read_spef $top_spef
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile_$tile $tile_spef
  }

  # Count loaded nets left without parasitics
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      emit error "unknown pin in the annotation report: $name"
      continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
      lappend missing $name
    }
  }
  emit unannotated [llength $missing] [lindex $missing 0]

  # Constraints of the mode
  set ::clock_tree_built $propagated
  cd $root
  read_sdc $sdc
  if {$propagated} { set_propagated_clock [all_clocks] }

  # Registers reached by no clock
  set clocked {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_full_name $clock] -edge_triggered -clock_pins] { dict set clocked [get_full_name $pin] 1 }
  }
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
  }
  emit unclocked [llength $unclocked] [lindex $unclocked 0]

  # Worst slack
  set side [expr {$role eq "setup" ? "max" : "min"}]
  set path [worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]]
  if {$path eq ""} {
    emit worst none
  } else {
    emit worst [ps [$path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]
  }

  # Tile-to-tile hops. Two -through lists on one flat net match nothing, so paths
  # through the sender's output pins are kept when they end in the receiver.
  if {$hops} {
    for {set tile 0} {$tile < $tiles - 1} {incr tile} {
      set next u_tile_[expr {$tile + 1}]
      foreach chain $chains {
        set pins [get_pins -quiet u_tile_$tile/${chain}_out_*]
        if {$pins eq ""} { emit hop $tile $chain none no-pins; continue }
        set paths {}
        foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
          if {[string match "$next/*" [get_full_name [$path pin]]]} { lappend paths $path }
        }
        set path [worst $paths]
        if {$path eq ""} {
          emit hop $tile $chain none no-path
        } else {
          emit hop $tile $chain [ps [$path slack]] [llength $paths] [get_full_name [$path pin]]
        }
      }
    }
  }

  # Clock arrival at every standard-cell register of the compute clock
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { emit error "no clock arrival at [get_full_name $pin]"; continue }
    set middle [expr {($late + $early) / 2.0}]
    if {!$count} {
      lassign [list $middle $middle $late $early [get_full_name $pin] [get_full_name $pin]] high low latest earliest high_pin low_pin
    }
    if {$middle > $high} { set high $middle; set high_pin [get_full_name $pin] }
    if {$middle < $low} { set low $middle; set low_pin [get_full_name $pin] }
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
    incr count
  }
  if {$count} {
    emit skew $count [format %.2f [expr {$high - $low}]] [format %.2f [expr {$latest - $earliest}]] [format %.2f $low] [format %.2f $high] $low_pin $high_pin
  } else {
    emit skew 0
  }
  emit done
} message]} {
  emit error [string map {"\n" " "} $message]
  exit 1
}
exit 0
"""


class CheckError(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, text):
        print(f"check_flat_timing: {name}: {text} ... {'ok' if good else 'FAILED'}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def tcl_quote(value):
    return "{" + value + "}"


def libraries(corner, work):
    """Standard cells in LVT and SLVT for one corner, and the SRAM view."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    folder = os.path.join(flow_home, LIBERTY)
    found = []
    for flavour in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            matches = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if len(matches) != 1:
                raise CheckError(f"{len(matches)} Liberty files for {group} {flavour} {corner} in {folder}")
            found.append(matches[0])
    sram = os.path.join(folder, "fakeram_256x128.lib")
    if not os.path.isfile(sram):
        raise CheckError(f"missing {sram}")

    # Drop the when condition of the clock gates' CLK to GCLK arcs in a run-time copy, because
    # OpenSTA passes no rising edge through a gate whose ENA or SE is held at 1 and would leave
    # the registers behind it unclocked in shift mode.
    fixed = []
    for path in found:
        if "_SEQ_" not in path:
            fixed.append(path)
            continue
        with open(path) as handle:
            text = handle.read()
        text, count = re.subn(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$', "", text, flags=re.M)
        if count == 0:
            raise CheckError(f"no clock-gate arc condition found in {path}")
        copy = os.path.join(work, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        fixed.append(copy)
    return fixed + [sram]


def session_script(work, mode, corner, args):
    role = ROLES[corner]
    lines = [
        f"set libraries [list {' '.join(tcl_quote(path) for path in libraries(corner, work))}]",
        f"set top_netlist {tcl_quote(args.top_netlist)}",
        f"set tile_netlist {tcl_quote(args.tile_netlist)}",
        f"set top_spef {tcl_quote(args.top_spef.format(corner=corner))}",
        f"set tile_spef {tcl_quote(args.tile_spef.format(corner=corner))}",
        f"set sdc {tcl_quote(os.path.join(ROOT, 'constraints', f'fpa_top.{mode}.sdc'))}",
        f"set root {tcl_quote(ROOT)}",
        f"set tiles {TILES}",
        f"set chains {{{' '.join(CHAINS)}}}",
        f"set role {role}",
        f"set hops {1 if mode == 'func' else 0}",
        f"set propagated {0 if args.ideal_clocks else 1}",
    ]
    script = os.path.join(work, "flat.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n" + SESSION)
    return script


def start(mode, corner, args):
    work = os.path.join(args.build, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    for path in (args.top_netlist, args.tile_netlist, args.top_spef.format(corner=corner),
                 args.tile_spef.format(corner=corner), os.path.join(ROOT, "constraints", f"fpa_top.{mode}.sdc")):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    script = session_script(work, mode, corner, args)
    log = open(os.path.join(work, "sta.log"), "w")
    print(f"check_flat_timing: {mode} {corner}: starting sta, log in {os.path.relpath(log.name, ROOT)}")
    process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", script], cwd=work, stdout=log,
                               stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    return process, log


def judge(results, mode, corner, log_path, args):
    label = f"{mode} {corner}"
    role = ROLES[corner]
    with open(log_path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.startswith("flat: ")]
    facts = {}
    hops = {}
    errors = []
    for line in lines:
        words = line.split()[1:]
        key = words[0]
        if key == "error":
            errors.append(" ".join(words[1:]))
        elif key == "hop" and len(words) >= 4:
            hops[(int(words[1]), words[2])] = words[3:]
        elif key in ("linked", "unannotated", "unclocked", "worst", "skew", "done"):
            facts[key] = words[1:]
        else:
            raise CheckError(f"{label}: unparsed line: {line}")
    if errors:
        results.report(f"{label} run", False, "; ".join(errors[:3]))
        return
    if "done" not in facts:
        raise CheckError(f"{label}: sta ended before its last report, see {log_path}")

    print(f"check_flat_timing: {label}: {facts['linked'][0]} instances linked")
    count = int(facts["unannotated"][0])
    results.report(f"{label} parasitics", count == 0,
                   f"{count} loaded nets without parasitics" + (f", first at {facts['unannotated'][1]}" if count else ""))
    count = int(facts["unclocked"][0])
    results.report(f"{label} clocks", count == 0,
                   f"{count} registers reached by no clock" + (f", first {facts['unclocked'][1]}" if count else ""))

    worst = facts["worst"]
    if worst[0] == "none":
        results.report(f"{label} {role}", False, "no constrained path")
    else:
        slack = float(worst[0])
        results.report(f"{label} {role}", slack >= 0,
                       f"worst slack {slack:.1f} ps, from {worst[1]} to {worst[2]}")

    # Hops are judged in the functional mode only, where the chain registers capture their D inputs.
    if mode == "func":
        for tile in range(TILES - 1):
            for chain in CHAINS:
                found = hops.get((tile, chain))
                name = f"{label} hop u_tile_{tile}->u_tile_{tile + 1} {chain}"
                if tile in ROW_TURNS:
                    name += " (row turn)"
                if found is None or found[0] == "none":
                    results.report(name, False, f"no {role} path found ({found[1] if found else 'not reported'})")
                    continue
                slack = float(found[0])
                results.report(name, slack >= 0, f"{role} slack {slack:.1f} ps over {found[1]} endpoints, worst at {found[2]}")

    skew = facts["skew"]
    if skew[0] == "0":
        results.report(f"{label} skew", False, "no clk register with a clock arrival")
    elif args.ideal_clocks:
        results.report(f"{label} skew", False, "clocks are ideal, so skew is not measured")
    else:
        registers, middle, spread, low, high, low_pin, high_pin = skew
        results.report(f"{label} skew", float(middle) <= SKEW_LIMIT_PS,
                       f"{float(middle):.1f} ps (at most {SKEW_LIMIT_PS:g}) over {registers} clk flip-flops of both levels, "
                       f"arrivals midway between early and late from {float(low):.1f} ps at {low_pin} "
                       f"to {float(high):.1f} ps at {high_pin}; latest late minus earliest early {float(spread):.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="Time the top with every tile as its netlist and parasitics.")
    parser.add_argument("--top-netlist", default=os.path.join(SIGNOFF, "fpa_top", "layout", "final.v"))
    parser.add_argument("--tile-netlist", default=os.path.join(SIGNOFF, "fpa_tile", "layout", "final.v"))
    parser.add_argument("--top-spef", default=os.path.join(SIGNOFF, "fpa_top", "parasitics", "{corner}.spef"),
                        help="top parasitics, {corner} stands for SS or FF")
    parser.add_argument("--tile-spef", default=os.path.join(SIGNOFF, "fpa_tile", "parasitics", "{corner}.spef"),
                        help="tile parasitics, read once for each instance u_tile_0..11")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(ROLES))
    parser.add_argument("--ideal-clocks", action="store_true", help="for layouts without a clock tree")
    parser.add_argument("--build", default=os.path.join(BUILD, "checks", "flat"), help="work folder")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    args = parser.parse_args()
    for name in ("top_netlist", "tile_netlist", "top_spef", "tile_spef", "build"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    results = Results()
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    running = []
    try:
        if shutil.which("sta") is None:
            raise CheckError("sta not found")
        if args.ideal_clocks:
            print("check_flat_timing: clocks stay ideal, so skew and hold are not representative")
        while sessions or running:
            while sessions and len(running) < max(1, args.jobs):
                mode, corner = sessions.pop(0)
                process, log = start(mode, corner, args)
                running.append((mode, corner, process, log, time.time()))
            time.sleep(2)
            for entry in list(running):
                mode, corner, process, log, began = entry
                if process.poll() is None and time.time() - began < args.timeout:
                    continue
                running.remove(entry)
                if process.poll() is None:
                    process.kill()
                    process.wait()
                    log.close()
                    results.report(f"{mode} {corner} run", False, f"sta did not finish in {args.timeout} s")
                    continue
                log.close()
                print(f"check_flat_timing: {mode} {corner}: sta finished in {time.time() - began:.0f} s")
                try:
                    judge(results, mode, corner, log.name, args)
                except CheckError as problem:
                    results.report(f"{mode} {corner} run", False, str(problem))
                if process.returncode != 0:
                    results.report(f"{mode} {corner} run", False, f"sta exited with {process.returncode}")
    except CheckError as problem:
        results.report("run", False, str(problem))
        for _, _, process, log, _ in running:
            process.kill()
            process.wait()
            log.close()

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
