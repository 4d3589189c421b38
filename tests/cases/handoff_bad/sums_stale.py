# expect: FAIL sha256sums
# An abstract changed after its sum was taken.
import os
import sys

folder = sys.argv[1]
path = os.path.join(folder, "nalanda_cpl.lef")
text = open(path).read()
os.remove(path)
open(path, "w").write(text.replace("SIZE", "  SIZE", 1))
# the sums become a file of the copy's own, which the check run leaves as it is
sums = os.path.join(folder, "SHA256SUMS")
listed = open(sums).read()
os.remove(sums)
open(sums, "w").write(listed)
