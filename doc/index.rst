Hauyne-VPU documents
====================

- `Specification <plan.rst>`__
- `Interface <interface.rst>`__
- `Implementation <implementation.rst>`__
- `Assembly language <assembly.rst>`__
- `Floorplan <floorplan.rst>`__
- `Design review <design_review.rst>`__
- `Integration notes <integration.rst>`__
