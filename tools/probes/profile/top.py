"""The heaviest functions of a saved profile, by own time and by time with callees."""
import pstats
import sys

count = int(sys.argv[2]) if len(sys.argv) > 2 else 25
stats = pstats.Stats(sys.argv[1])
stats.sort_stats("tottime").print_stats(count)
stats.sort_stats("cumulative").print_stats(count)
