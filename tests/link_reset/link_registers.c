/* Register copy and bit-by-bit mixing between two instances of one module */
#include <stdint.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

struct walk {
  const char *source_prefix;
  size_t target_length;
  int mix;
  int trace;
  int changed;
  int errors;
  uint64_t random_state;
};

static uint64_t next_random(struct walk *walk)
{
  uint64_t value;

  walk->random_state += 0x9e3779b97f4a7c15ull;
  value = walk->random_state;
  value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
  value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
  return value ^ (value >> 31);
}

static char *read_bits(vpiHandle object)
{
  s_vpi_value value;

  value.format = vpiBinStrVal;
  vpi_get_value(object, &value);
  return strdup(value.value.str);
}

static void blend(vpiHandle target, vpiHandle source, struct walk *walk)
{
  char *target_bits = read_bits(target);
  char *source_bits = read_bits(source);
  char *result;
  s_vpi_value value;
  size_t index;

  if (strlen(target_bits) != strlen(source_bits)) {
    vpi_printf("ERROR %s: width differs from its twin\n", vpi_get_str(vpiFullName, target));
    walk->errors++;
  } else if (strcmp(target_bits, source_bits) != 0) {
    result = strdup(target_bits);
    for (index = 0; result[index]; index++) {
      if (result[index] != source_bits[index] && (!walk->mix || (next_random(walk) & 1)))
        result[index] = source_bits[index];
    }
    if (walk->trace)
      vpi_printf("mix %s early %s late %s kept %s\n", vpi_get_str(vpiFullName, target),
                 source_bits, target_bits, result);
    value.format = vpiBinStrVal;
    value.value.str = result;
    vpi_put_value(target, &value, NULL, vpiNoDelay);
    walk->changed++;
    free(result);
  }
  free(target_bits);
  free(source_bits);
}

static vpiHandle find_twin(vpiHandle target, struct walk *walk)
{
  const char *name = vpi_get_str(vpiFullName, target);
  size_t length = strlen(walk->source_prefix) + strlen(name) + 1;
  char *twin_name = malloc(length);
  vpiHandle twin;

  strcpy(twin_name, walk->source_prefix);
  strcat(twin_name, name + walk->target_length);
  twin = vpi_handle_by_name(twin_name, NULL);
  if (!twin) {
    vpi_printf("ERROR %s: no twin %s\n", name, twin_name);
    walk->errors++;
  }
  free(twin_name);
  return twin;
}

static void walk_scope(vpiHandle scope, struct walk *walk)
{
  static const PLI_INT32 variable_types[] = {vpiReg, vpiIntegerVar};
  vpiHandle iterator;
  vpiHandle item;
  vpiHandle twin;
  size_t type;

  for (type = 0; type < sizeof variable_types / sizeof variable_types[0]; type++) {
    iterator = vpi_iterate(variable_types[type], scope);
    while (iterator && (item = vpi_scan(iterator))) {
      twin = find_twin(item, walk);
      if (twin)
        blend(item, twin, walk);
    }
  }

  /* The iteration also returns net arrays (continuously assigned), which follow
     their drivers and are skipped. Words are matched by index in the twin. */
  iterator = vpi_iterate(vpiMemory, scope);
  while (iterator && (item = vpi_scan(iterator))) {
    vpiHandle words;
    vpiHandle word;
    if (vpi_get(vpiType, item) != vpiMemory)
      continue;
    twin = find_twin(item, walk);
    if (!twin)
      continue;
    words = vpi_iterate(vpiMemoryWord, item);
    while (words && (word = vpi_scan(words))) {
      s_vpi_value index;
      vpiHandle twin_word;
      index.format = vpiIntVal;
      vpi_get_value(vpi_handle(vpiIndex, word), &index);
      twin_word = vpi_handle_by_index(twin, index.value.integer);
      if (twin_word) {
        blend(word, twin_word, walk);
      } else {
        vpi_printf("ERROR %s: no twin word\n", vpi_get_str(vpiFullName, word));
        walk->errors++;
      }
    }
  }

  iterator = vpi_iterate(vpiInternalScope, scope);
  while (iterator && (item = vpi_scan(iterator)))
    walk_scope(item, walk);
}

static vpiHandle next_argument(vpiHandle arguments)
{
  return arguments ? vpi_scan(arguments) : NULL;
}

static PLI_INT32 integer_argument(vpiHandle argument)
{
  s_vpi_value value;

  value.format = vpiIntVal;
  vpi_get_value(argument, &value);
  return value.value.integer;
}

/* $copy_registers(source, target) and $mix_registers(source, target, seed, trace)
   return the number of target registers changed, or -1 on an error. */
static PLI_INT32 registers_calltf(PLI_BYTE8 *data)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle source = next_argument(arguments);
  vpiHandle target = source ? next_argument(arguments) : NULL;
  struct walk walk;
  s_vpi_value result;
  char *source_prefix;
  char *target_prefix;

  memset(&walk, 0, sizeof walk);
  walk.mix = data != NULL;
  if (walk.mix && target) {
    vpiHandle seed = next_argument(arguments);
    vpiHandle trace = seed ? next_argument(arguments) : NULL;
    walk.random_state = seed ? (uint64_t)(uint32_t)integer_argument(seed) : 0;
    walk.trace = trace ? integer_argument(trace) : 0;
  }

  result.format = vpiIntVal;
  if (!source || !target || vpi_get(vpiType, source) != vpiModule || vpi_get(vpiType, target) != vpiModule) {
    vpi_printf("ERROR %s: two module instances expected\n", walk.mix ? "$mix_registers" : "$copy_registers");
    result.value.integer = -1;
    vpi_put_value(call, &result, NULL, vpiNoDelay);
    return 0;
  }

  source_prefix = strdup(vpi_get_str(vpiFullName, source));
  target_prefix = strdup(vpi_get_str(vpiFullName, target));
  walk.source_prefix = source_prefix;
  walk.target_length = strlen(target_prefix);
  walk_scope(target, &walk);

  result.value.integer = walk.errors ? -1 : walk.changed;
  vpi_put_value(call, &result, NULL, vpiNoDelay);
  free(source_prefix);
  free(target_prefix);
  return 0;
}

static void register_functions(void)
{
  s_vpi_systf_data function;

  memset(&function, 0, sizeof function);
  function.type = vpiSysFunc;
  function.sysfunctype = vpiIntFunc;
  function.calltf = registers_calltf;

  function.tfname = "$copy_registers";
  function.user_data = NULL;
  vpi_register_systf(&function);

  function.tfname = "$mix_registers";
  function.user_data = (PLI_BYTE8 *)"mix";
  vpi_register_systf(&function);
}

void (*vlog_startup_routines[])(void) = {register_functions, NULL};
