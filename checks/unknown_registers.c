// Registers with unknown bits below a scope, found and set through VPI for the four-state checks
#include <stdlib.h>
#include <string.h>
#include "vpi_user.h"

static char **found;
static int found_count;
static int found_room;

static void remember(vpiHandle object)
{
  if (found_count == found_room) {
    found_room = found_room ? 2 * found_room : 256;
    found = realloc(found, found_room * sizeof(char *));
  }
  found[found_count++] = strdup(vpi_get_str(vpiFullName, object));
}

static int unknown(vpiHandle object)
{
  s_vpi_value value;
  value.format = vpiBinStrVal;
  vpi_get_value(object, &value);
  return strpbrk(value.value.str, "xXzZ") != NULL;
}

static void collect(vpiHandle scope)
{
  vpiHandle members;
  vpiHandle member;

  members = vpi_iterate(vpiReg, scope);
  while (members && (member = vpi_scan(members)))
    if (unknown(member))
      remember(member);

  members = vpi_iterate(vpiRegArray, scope);
  while (members && (member = vpi_scan(members))) {
    vpiHandle words = vpi_iterate(vpiReg, member);
    vpiHandle word;
    while (words && (word = vpi_scan(words)))
      if (unknown(word))
        remember(word);
  }

  // Generate blocks are internal scopes, and so are the instances inside them
  members = vpi_iterate(vpiModule, scope);
  while (members && (member = vpi_scan(members)))
    collect(member);
  members = vpi_iterate(vpiInternalScope, scope);
  while (members && (member = vpi_scan(members)))
    if (vpi_get(vpiType, member) != vpiModule)
      collect(member);
}

// Number of registers and memory words with an unknown bit below SCOPE, or -1 without SCOPE
int unknown_registers(const char *scope)
{
  vpiHandle top = vpi_handle_by_name((PLI_BYTE8 *)scope, NULL);
  for (int i = 0; i < found_count; i++)
    free(found[i]);
  found_count = 0;
  if (!top)
    return -1;
  collect(top);
  return found_count;
}

const char *unknown_register(int index)
{
  return index >= 0 && index < found_count ? found[index] : "";
}

// Every bit of register NAME to VALUE at once, as a resolved metastable flop would settle
int settle_register(const char *name, int value)
{
  vpiHandle object = vpi_handle_by_name((PLI_BYTE8 *)name, NULL);
  s_vpi_value bits;
  int width;
  char *text;
  if (!object)
    return 0;
  width = vpi_get(vpiSize, object);
  text = malloc(width + 1);
  memset(text, value ? '1' : '0', width);
  text[width] = '\0';
  bits.format = vpiBinStrVal;
  bits.value.str = text;
  vpi_put_value(object, &bits, NULL, vpiNoDelay);
  free(text);
  return 1;
}
