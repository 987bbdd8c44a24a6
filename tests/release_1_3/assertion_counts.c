#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "sv_vpi_user.h"

struct counts {
  char *name;
  long attempts;
  long passed;
  long failed;
  long vacuous;
  long disabled;
  long killed;
  struct counts *next;
};

static struct counts *first;

static void add(long *count)
{
  __atomic_fetch_add(count, 1, __ATOMIC_RELAXED);
}

static PLI_INT32 on_assertion(PLI_INT32 reason, p_vpi_time time, vpiHandle assertion, p_vpi_attempt_info info,
                              PLI_BYTE8 *data)
{
  struct counts *counts = (struct counts *)data;

  (void)time;
  (void)assertion;
  (void)info;
  switch (reason) {
  case cbAssertionStart:
    add(&counts->attempts);
    break;
  case cbAssertionSuccess:
    add(&counts->passed);
    break;
  case cbAssertionFailure:
    add(&counts->failed);
    break;
  case cbAssertionVacuousSuccess:
    add(&counts->vacuous);
    break;
  case cbAssertionDisabledEvaluation:
    add(&counts->disabled);
    break;
  case cbAssertionKill:
    add(&counts->killed);
    break;
  }
  return 0;
}

static PLI_INT32 at_start(p_cb_data data)
{
  static const PLI_INT32 reasons[] = {cbAssertionStart, cbAssertionSuccess, cbAssertionFailure,
                                      cbAssertionVacuousSuccess, cbAssertionDisabledEvaluation, cbAssertionKill};
  vpiHandle iterator = vpi_iterate(vpiAssertion, NULL);
  vpiHandle assertion;

  (void)data;
  while (iterator != NULL && (assertion = vpi_scan(iterator)) != NULL) {
    struct counts *counts = calloc(1, sizeof(*counts));
    char *name = vpi_get_str(vpiFullName, assertion);

    counts->name = strdup(name != NULL ? name : "(unnamed)");
    counts->next = first;
    first = counts;
    for (size_t i = 0; i < sizeof(reasons) / sizeof(reasons[0]); i++) {
      vpi_register_assertion_cb(assertion, reasons[i], on_assertion, (PLI_BYTE8 *)counts);
    }
  }
  return 0;
}

// one line for every concurrent assertion, or a line that says there is none, so that a reader never takes a
// missing line for a pass
static PLI_INT32 at_end(p_cb_data data)
{
  (void)data;
  if (first == NULL) {
    vpi_printf("assertion counts: no concurrent assertion in the design\n");
  }
  for (struct counts *counts = first; counts != NULL; counts = counts->next) {
    vpi_printf("assertion %s: %ld attempts, %ld passed, %ld failed, %ld vacuous, %ld disabled, %ld killed\n",
               counts->name, counts->attempts, counts->passed, counts->failed, counts->vacuous, counts->disabled,
               counts->killed);
  }
  return 0;
}

static void register_callbacks(void)
{
  s_cb_data start = {0};
  s_cb_data end = {0};

  start.reason = cbStartOfSimulation;
  start.cb_rtn = at_start;
  vpi_register_cb(&start);
  end.reason = cbEndOfSimulation;
  end.cb_rtn = at_end;
  vpi_register_cb(&end);
}

void (*vlog_startup_routines[])(void) = {register_callbacks, NULL};
