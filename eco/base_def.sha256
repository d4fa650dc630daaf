eb2dc77c071f08eb5d7632ecf59591f7e46d66769255bf1658eb6a75fdf64a90  run closure-6
