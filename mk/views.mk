# hand-off views of the frozen and ECO databases
