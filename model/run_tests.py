#!/usr/bin/env python3
# Reference model test runner

import os
import sys
import time
import unittest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, MODEL_DIR)


class ProgressResult(unittest.TestResult):

    def __init__(self):
        super().__init__()
        self.passed = 0
        self.started = 0.0

    def startTest(self, test):
        super().startTest(test)
        self.started = time.time()

    def report(self, test, verdict):
        name = test.id().split(".", 1)[-1]
        print("%-4s %-70s %6.2f s" % (verdict, name, time.time() - self.started), flush=True)

    def addSuccess(self, test):
        super().addSuccess(test)
        self.passed += 1
        self.report(test, "ok")

    def addFailure(self, test, err):
        super().addFailure(test, err)
        self.report(test, "FAIL")

    def addError(self, test, err):
        super().addError(test, err)
        self.report(test, "FAIL")

    def addSkip(self, test, reason):
        super().addSkip(test, reason)
        self.report(test, "FAIL")


def main():
    suite = unittest.defaultTestLoader.discover(os.path.join(MODEL_DIR, "tests"), top_level_dir=MODEL_DIR)
    result = ProgressResult()
    suite.run(result)

    # print the tracebacks after the progress lines
    for test, trace in result.failures + result.errors:
        print("\n%s\n%s" % (test.id(), trace))
    failed = len(result.failures) + len(result.errors) + len(result.skipped)
    if result.testsRun == 0:
        failed += 1
    print("%d passed, %d failed" % (result.passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
