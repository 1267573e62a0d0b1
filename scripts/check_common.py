# ==============================================================================
# check_common.py   Tool calls shared by the simulation checks
# ==============================================================================

import os
import shutil
import subprocess
import sys


class Check:
    def __init__(self, name):
        self.name = name

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    def fail(self, message):
        self.say(f"FAIL {message}")
        sys.exit(1)

    def run(self, command, log_path, timeout, env=None):
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            self.fail(f"{os.path.basename(command[0])} ran past {timeout} s (log {log_path})")
        except OSError as error:
            self.fail(f"{command[0]} could not start: {error}")
        with open(log_path) as log:
            text = log.read()
        if result.returncode != 0:
            print(text[-3000:])
            self.fail(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log_path})")
        return text

    # vvp is taken from the folder of the iverilog given, since a runtime of
    # another release cannot load the compiled file.
    def icarus(self, program):
        iverilog = shutil.which(program)
        if iverilog is None:
            self.fail(f"{program} not found")
        vvp = os.path.join(os.path.dirname(iverilog), "vvp")
        if not os.access(vvp, os.X_OK):
            self.fail(f"no vvp beside {iverilog}")
        version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout.splitlines()
        self.say(f"simulator {iverilog}, {version[0] if version else 'version unknown'}")
        return iverilog, vvp

    # Cell and SRAM models of the kit
    def kit_models(self):
        pdk = os.environ.get("PDK_ROOT", "")
        if not pdk:
            self.fail("PDK_ROOT is not set")
        cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
        srams = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
        models = [f"{cells}/sg13g2_stdcell.v", f"{cells}/sg13g2_udp.v",
                  f"{srams}/RM_IHPSG13_1P_256x64_c2_bm_bist.v", f"{srams}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
        self.need(models)
        return models

    def need(self, paths):
        for path in paths:
            if not os.path.isfile(path):
                self.fail(f"missing file {path}")
