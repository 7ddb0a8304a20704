# Every figure and end-of-phase count deleted, the pass line kept
/^FIGURE /d
/^actions: /d
/^split candidates: /d
/^commands [0-9]/d
/^overlap table of /d
/^lookups/d
/^counters since the last clear: /d
/^invalidates answered /d
