# ----------------------------------------------------------------------
# simulator.py  Simulator command line of the own checks
# ----------------------------------------------------------------------

import os
import shlex


class CheckError(Exception):
    pass


# The testbench runs at the first clock's period of the design file, as
# sign-off runs it.
def period_arguments(design):
    try:
        return [f"+period_ns={float(design['clocks'][0]['period_ns']):g}"]
    except (KeyError, IndexError, TypeError, ValueError) as error:
        raise CheckError(f"the design file gives no period of its first clock ({error})")


# The make include gives the command with @TOP@, @FILES@ and @ARGS@ in it.
def simulator_command(variable, top, files, arguments):
    template = os.environ.get(variable, "").strip()
    if not template:
        raise CheckError(f"{variable} is not set: the make include gives the simulator command")
    for placeholder in ("@TOP@", "@FILES@", "@ARGS@"):
        if placeholder not in template:
            raise CheckError(f"{variable} has no {placeholder}")
    command = []
    for word in shlex.split(template):
        if word == "@TOP@":
            command.append(top)
        elif word == "@FILES@":
            command.extend(files)
        elif word == "@ARGS@":
            command.extend(arguments)
        else:
            command.append(word)
    return command
