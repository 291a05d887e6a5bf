# This is a deliberate test bug: the idle activity is replaced by the workload's, so idle power equals full load.
import shutil
import sys

shutil.copyfile(sys.argv[1], sys.argv[2])
