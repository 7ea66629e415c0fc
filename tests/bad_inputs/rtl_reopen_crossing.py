# RTL copy with one mended crossing fault put back

import os
import shutil
import sys

FAULTS = {
    # the status take answers a request that was already high when the compute reset ended
    "status-take": ("top_status.sv",
                    "assign take = request_seen & ~status_acknowledge & armed & ~reset;",
                    "assign take = request_seen & ~status_acknowledge;"),
    # a status request rises before an old acknowledge has left its synchronizer
    "status-settle": ("top_registers.sv",
                      "end else if (!status_acknowledge_seen && settled) begin",
                      "end else if (!status_acknowledge_seen) begin"),
}

source, target, fault = sys.argv[1:4]
if fault not in FAULTS:
    raise SystemExit(f"rtl_reopen_crossing: unknown fault {fault}, expected one of {', '.join(FAULTS)}")
file_name, old, new = FAULTS[fault]

# Copy the whole folder, so that the check reads nothing else
if os.path.isdir(target):
    shutil.rmtree(target)
shutil.copytree(source, target)
path = os.path.join(target, file_name)
with open(path) as handle:
    text = handle.read()
count = text.count(old)
if count != 1:
    raise SystemExit(f"rtl_reopen_crossing: {count} copies of the mended line in {file_name}, expected 1")

with open(path, "w") as handle:
    handle.write(text.replace(old, new))
print(f"rtl_reopen_crossing: {fault} put back in {path}")
