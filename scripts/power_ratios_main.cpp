#include <cstdio>
#include <string>

#include "Vpower_ratios_harness.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// ACTIVITY WINDOW
// Verilator's SAIF writer counts time from zero, so the window's own times
// are given to it. A bit that is high when the window opens counts one
// toggle more than it had, which is left in.
static VerilatedContext* context;
static Vpower_ratios_harness* model;
static VerilatedSaifC* saif;
static std::string saif_file;
static uint64_t opened_at;
static int request;

extern "C" void activity_window(int open) { request = open ? 1 : 2; }

int main(int argc, char** argv) {
  context = new VerilatedContext;
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const char* argument = context->commandArgsPlusMatch("saif=");
  saif_file = argument[0] ? std::string(argument).substr(6) : "activity.saif";
  model = new Vpower_ratios_harness{context};
  saif = new VerilatedSaifC;

  while (!context->gotFinish()) {
    model->eval();
    if (request == 1) {
      opened_at = context->time();
      model->trace(saif, 99);
      saif->open(saif_file.c_str());
      request = 0;
    } else if (request == 2 && saif->isOpen()) {
      saif->dump(context->time() - opened_at);
      saif->close();
      std::printf("activity window: %llu ps written to %s\n",
                  (unsigned long long)(context->time() - opened_at), saif_file.c_str());
      request = 0;
    }
    if (saif->isOpen()) saif->dump(context->time() - opened_at);
    if (!model->eventsPending()) break;
    context->time(model->nextTimeSlot());
  }
  if (saif->isOpen()) {
    std::printf("activity window still open at the end of the run\n");
    saif->close();
    model->final();
    return 1;
  }
  model->final();
  delete model;
  return 0;
}
