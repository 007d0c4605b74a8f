"""Simulator runs for the project's own checks"""

import os
import shlex
import subprocess


def run(template, top, files, work, name, timeout=1800):
    """Run one testbench top on a file list; return the exit code and the log text."""
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, f"{name}.f")
    log_path = os.path.join(work, f"{name}.log")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")
    command = shlex.split(template.format(files=file_list, top=top))
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            log.write(f"timed out after {timeout} s\n")
            status = -1
        except FileNotFoundError as error:
            log.write(f"{error}\n")
            status = -1
    with open(log_path) as log:
        return status, log.read(), log_path
