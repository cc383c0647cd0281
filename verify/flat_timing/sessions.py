import os
import subprocess
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TILES = ["u_tile_%d" % i for i in range(8)]


def missing_inputs(paths):
    return [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]


def environment(top_netlist, tile_netlist, top_spef, tile_spef):
    values = dict(os.environ, TOP_NETLIST=os.path.abspath(top_netlist), TILE_NETLIST=os.path.abspath(tile_netlist),
                  TOP_SPEF=os.path.abspath(top_spef), TILE_SPEF=os.path.abspath(tile_spef))
    values.setdefault("FLOW_HOME", os.path.dirname(os.path.dirname(PLATFORM)))
    return values


def read_result(path):
    """Lines of 'tag key=value ...' as a list of (tag, fields)."""
    lines = []
    if not os.path.isfile(path):
        return lines
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words:
                lines.append((words[0], dict(word.split("=", 1) for word in words[1:] if "=" in word)))
    return lines


def run(script, work, env, sta="sta", timeout=3600, prefix="sta"):
    """One sta session in its own folder. Returns the error (empty on success), seconds and result lines."""
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    env = dict(env, WORK_DIR=os.path.abspath(work), RESULT_FILE=os.path.abspath(result),
               REPORT_FILE=os.path.abspath(os.path.join(work, "paths.rpt")))
    log_path = os.path.join(work, "sta.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run([sta, "-no_init", "-exit", script], env=env, stdout=log,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
            error = "" if code == 0 else "sta exited with %d" % code
        except subprocess.TimeoutExpired:
            error = "timed out after %d s" % timeout
        except OSError as failure:
            error = str(failure)
    if error:
        with open(log_path) as log:
            reasons = [line.strip() for line in log if line.startswith((prefix + ":", "Error"))]
        error = "; ".join([error] + reasons[-2:])
    return error, time.time() - start, read_result(result), log_path
