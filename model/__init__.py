from . import rules
from .tracker import Tracker
from .stimulus import read_case, run_stimulus, write_case
