import re

# LAYOUT TOOL LOG LINES
# The layout tool logs every file it reads, every file it writes with its
# sha256, and each command's run time. Its warning on edges left over after
# global routing replaces OpenROAD's error.
READ = re.compile(r"^read (\S+)")
WROTE = re.compile(r"^wrote (\S+) sha256=([0-9a-f]{64})")
RUNTIME = re.compile(r"^\[INFO LPN-0001\] (\S+): wall ")
OVERFLOW = re.compile(r"GRT-9014\] (\d+) gcell edges have more wires than free tracks")
