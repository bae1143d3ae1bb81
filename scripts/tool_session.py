# Tool sessions of the layout checks

import subprocess
import sys
import threading


def run_session(command, environment, cwd, log, echo=None, timeout=3600.0):
    """Run one tool session, copy its output to log, and show the lines that
    start with echo (all lines when echo is None). Returns the exit status and
    whether the session was stopped for running over timeout seconds."""
    process = subprocess.Popen(command, cwd=cwd, env=environment, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, bufsize=1)

    # Stop a hung session by its own id, since a time-out is a failure too
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    for line in process.stdout:
        log.write(line)
        if echo is None or line.startswith(echo):
            sys.stdout.write(line)
    status = process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    return status, timed_out
