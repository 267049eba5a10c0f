# ----------------------------------------------------------------------
# simulator.py  Simulator command line of the own checks
# ----------------------------------------------------------------------

import os
import shlex


class CheckError(Exception):
    pass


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
