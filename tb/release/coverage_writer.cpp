// Coverage file writer

#include <cstdio>

#include "verilated.h"
#include "verilated_cov.h"

extern "C" void release_coverage_write() {
  VerilatedContext* context = Verilated::threadContextp();
  std::printf("coverage: writing %s\n", context->coverageFilename().c_str());
  context->coveragep()->write(context->coverageFilename());
}
